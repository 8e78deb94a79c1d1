# xtc_top clock gate cloning

source $::env(DESIGN_DIR)/geometry.tcl
set plan [xtc_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Column of the array that a point lies over, 0 to 5
proc xtc_column {x plan dbu} {
  set left [lindex [dict get $plan tiles] 0 0]
  set pitch [expr {[lindex [dict get $plan tiles] 1 0] - $left}]
  set column [expr {int(floor(($x / double($dbu) - $left) / $pitch))}]
  return [expr {max(0, min(5, $column))}]
}

# Split every clock gate whose registers spread over several tile columns
# One gate drives registers along the whole band (up to 4.9 mm), so its tree alone took 13 levels
# and set the top's insertion delay. A copy of the gate for each column, on the same clock,
# enable and test enable, sits among its own registers, and the tree builder reaches the copies
# along the band instead.
set cloned 0
foreach gate [xtc_macros sg13g2_slgcp_1] {
  set output [[$gate findITerm GCLK] getNet]
  set columns [dict create]
  foreach sink [$output getITerms] {
    if {[$sink isInputSignal]} {
      lassign [$sink getAvgXY] found x y
      dict lappend columns [xtc_column $x $plan $dbu] $sink
    }
  }
  if {[dict size $columns] < 2} {
    continue
  }

  # Keep the gate on its largest column and place a copy at the centre of each other one
  set largest ""
  dict for {column sinks} $columns {
    if {$largest eq "" || [llength $sinks] > [llength [dict get $columns $largest]]} {
      set largest $column
    }
  }
  set name [$gate getName]
  dict for {column sinks} $columns {
    set x_sum 0
    set y_sum 0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $sinks]}]
    set y [expr {$y_sum / [llength $sinks]}]
    if {$column == $largest} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "${name}_column$column"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_column$column"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr cloned
  }
}
puts "xtc_top: $cloned clock gate copies added"

# Legalize the copies and put them on the supplies
detailed_placement
global_connect

# Tile floorplan: scan flops and pins

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Swap every flop for its scan twin
# This must run before the power grid exists, because scan_replace and instance swaps
# have crashed on IHP once the grid is built.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set plain [$master getName]
  if {![dict exists $scan_twins $plain]} {
    if {[$master isSequential] && ![string match sg13g2_sdf* $plain] && $plain ne "sg13g2_slgcp_1"} {
      utl::error FLW 901 "[$inst getName] is a $plain, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc near_any {value others distance} {
  foreach other $others {
    if {abs($other - $value) < $distance} {
      return 1
    }
  }
  return 0
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# North edge, Metal4: each lane's codes above the place where its logic sits
# Pins stand on a 3.84 um lattice from the core's west edge, so that the grid's Metal4
# straps can run midway between two of them.
# Lane k takes columns 10k to 10k+9 of every pixel bus, and lanes run west to east
# like the panel's red, green and blue columns, so lane 0 faces the west neighbor.
set north_pitch 3.84
set lane_groups {}
for {set lane 0} {$lane < 3} {incr lane} {
  set group {}
  if {$lane == 0} {
    lappend group feed_west_edge
  }
  for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
    lappend group "feed_code\[$bit\]" "feed_prev\[$bit\]"
  }
  if {$lane == 1} {
    lappend group feed_first_row coef_shift adv rst_n clk scan_en scan_mode
  }
  for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
    lappend group "comp_code\[$bit\]"
  }
  if {$lane == 2} {
    lappend group feed_east_edge
  }
  lappend lane_groups $group
}
set lane_width [expr {$core_width / 3.0}]
set north_count 0
for {set lane 0} {$lane < 3} {incr lane} {
  set group [lindex $lane_groups $lane]
  set center [expr {$core_left + ($lane + 0.5) * $lane_width}]
  set x [expr {$center - ([llength $group] - 1) * $north_pitch / 2.0}]
  set x [expr {$core_left + [on_track [expr {$x - $core_left}] $north_pitch]}]
  foreach pin $group {
    place_pin -pin_name $pin -layer Metal4 -location [list $x $die_top] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
    incr north_count
  }
}

# West and east edges, Metal3
# Scan pin pair i sits in the middle of the i-th horizontal band of the core, where chain i runs.
set side_pitch 2.52
set scan_heights {}
for {set chain 0} {$chain < 8} {incr chain} {
  set y [on_track [expr {$core_bottom + ($chain + 0.5) * $core_height / 8.0}] 0.42]
  lappend scan_heights $y
  place_pin -pin_name "scan_in\[$chain\]" -layer Metal3 -location [list 0.0 $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer Metal3 -location [list $die_right $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
}

# Lateral terms and the chain fill rows from the top of the edges down, toward the band
# that the top routes through. Each row holds a west pin and, at the same height, its
# east partner, so that abutted tiles connect straight across.
set rows {}
foreach bit [bus west_lat_lead 16] {
  lappend rows [list $bit {}]
}
foreach west [bus west_lat_out 16] east [bus east_lat_in 16] {
  lappend rows [list $west $east]
}
foreach west [bus west_lat_in 16] east [bus east_lat_out 16] {
  lappend rows [list $west $east]
}
foreach west [bus coef_in 16] east [bus coef_out 16] {
  lappend rows [list $west $east]
}
set y [on_track [expr {$core_bottom + $core_height - 40.0}] 0.42]
set side_count 0
foreach row $rows {
  while {[near_any $y $scan_heights [expr {2 * $side_pitch}]]} {
    set y [expr {$y - $side_pitch}]
  }
  lassign $row west east
  place_pin -pin_name $west -layer Metal3 -location [list 0.0 $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
  incr side_count
  if {$east ne ""} {
    place_pin -pin_name $east -layer Metal3 -location [list $die_right $y] \
      -pin_size {1.0 0.2} -force_to_die_boundary
    incr side_count
  }
  set y [expr {$y - $side_pitch}]
}
puts "Pins: $north_count on the north edge, [expr {$side_count + 16}] on the west and east edges"

# xtc_top coefficient load check ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
source $::env(DESIGN_DIR)/geometry.tcl
source $::env(DESIGN_DIR)/clock_targets.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix coef_crc_
set fanout_limit 8
set plan_file $::env(COEF_CRC_PLAN)
set figures_file $::env(RESULTS_DIR)/7_coef_crc_figures.txt
set figures [dict create]

# Time against the start's extraction, with the built tree
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
set ::clock_tree_built 1
read_sdc $::env(XTC_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc crc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc crc_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc crc_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc crc_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Record every instance's master and place and every net's pins, to count what the ECO changes
proc crc_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_signatures [$net getName] [crc_net_signature $net]
  }
}

# Find registers by their name in the RTL, without the cell suffix and escapes
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [lindex [split $name \$] 0] $inst
  }
}
puts "ECO: [dict size $registers] registers in the start database"

# Read the plan
set plan_cells {}
set plan_flops {}
set plan_drives {}
set plan_removals {}
set file [open $plan_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    cell { lappend plan_cells [lrange $line 1 end] }
    flop { lappend plan_flops [lrange $line 1 end] }
    drive { lappend plan_drives [lrange $line 1 end] }
    remove { lappend plan_removals [lindex $line 1] }
    default { utl::error FLW 1001 "Unread line of the ECO plan: $line" }
  }
}
close $file
puts "ECO: plan of [llength $plan_cells] gates, [llength $plan_flops] registers, [llength $plan_drives] changed registers, [llength $plan_removals] removals"

# Take the changed registers off their old cones
# This and the removals come ahead of incremental routing, which must not see a net destroyed.
foreach drive $plan_drives {
  [[dict get $registers [lindex $drive 0]] findITerm D] disconnect
}

# Take out the old gates that nothing reads now, and their nets
set touched_nets {}
foreach name $plan_removals {
  set inst ""
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    if {[set found [$block findInst $candidate]] ne "NULL"} {
      set inst $found
    }
  }
  if {$inst eq ""} {
    utl::error FLW 1008 "The ECO plan removes $name, which the database lacks."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
set nets_removed 0
set partial_nets {}
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  } elseif {[crc_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
    utl::error FLW 1009 "Net [$net getName] lost its driver but still has loads."
  } else {
    lappend partial_nets $net
  }
}

# Start incremental routing, and mark the nets that lost loads as changed
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $partial_nets {
  set driver [crc_driver $net]
  if {$driver ne "NULL"} {
    $driver disconnect
    $driver connect $net
  }
}

# Nets that the plan names: new nets of the patch, register outputs, ports behind their buffers
# and hold delays, and constants
set new_cells {}
set ties 0
proc crc_net {reference} {
  global block db prefix registers new_cells ties
  lassign $reference kind name pin
  switch -- $kind {
    net {
      set net [$block findNet $prefix$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $prefix$name]
      }
      return $net
    }
    register {
      if {![dict exists $registers $name]} {
        utl::error FLW 1002 "The ECO plan reads register $name, which the database lacks."
      }
      set iterm [[dict get $registers $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block [string map {[ _ ] _} $prefix$name]]
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 1004 "The ECO plan reads port $name, which the database lacks."
      }
      set net [$bterm getNet]
      while {[llength [set loads [crc_loads $net]]] == 1
             && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    tie {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}tie_$ties]
      set net [odb::dbNet_create $block ${prefix}tie_net_$ties]
      [$inst findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      lappend new_cells $inst
      incr ties
      return $net
    }
  }
  utl::error FLW 1005 "Unread net reference in the ECO plan: $reference"
}

# Add the new registers as scan flops
# Each takes its reset from the nearest register of the same reset tree later, once placed.
set new_flops {}
set reset_sources [dict create]
foreach flop $plan_flops {
  lassign $flop name master connections reset_source
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master]]
  if {$scan_master eq "NULL"} {
    utl::error FLW 1006 "No scan flop for $master."
  }
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
  lappend new_flops $inst
  dict set registers [lindex [split $name \$] 0] $inst
  dict set reset_sources $inst $reset_source
}
foreach flop $plan_flops inst $new_flops {
  foreach connection [lindex $flop 2] {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [crc_net $reference]
  }
}

# Add the new cones' gates
foreach cell $plan_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$name]
  if {$inst eq "NULL"} {
    utl::error FLW 1007 "Could not add $prefix$name ($master)."
  }
  lappend new_cells $inst
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [crc_net $reference]
  }
}

# Hand every changed register its new cone
foreach drive $plan_drives {
  lassign $drive name reference
  [[dict get $registers $name] findITerm D] connect [crc_net $reference]
}

dict set figures gates_added [llength $new_cells]
dict set figures flops_added [llength $new_flops]
dict set figures cells_removed [llength $plan_removals]
puts "ECO: [llength $new_cells] gates and [llength $new_flops] flops added, [llength $plan_removals] cells and $nets_removed nets removed"
orfs_write_db $::env(RESULTS_DIR)/7_1_netlist.odb

# Place the new cells in the configuration block's region
# Each starts at the mean place of what it connects to, over a few passes, so that the cones
# settle between the registers and ports that they read.
set region [dict get [xtc_plan] config]
lassign $region left bottom right top
set x_low [expr {round($left * $dbu)}]
set y_low [expr {round($bottom * $dbu)}]
set x_high [expr {round($right * $dbu)}]
set y_high [expr {round($top * $dbu)}]
set moving [concat $new_cells $new_flops]
set reset_sync [dict get $registers u_core_reset_sync.stage_second]
foreach inst $moving {
  lassign [crc_xy [dict get $registers u_config.axi_awready]] x y
  $inst setLocation $x $y
}
for {set pass 0} {$pass < 30} {incr pass} {
  set places {}
  foreach inst $moving {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK RESET SCAN}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 20} {
        continue
      }
      foreach other $pins {
        if {[$other getInst] ne $inst} {
          lassign [crc_xy [$other getInst]] x y
          incr x_sum $x
          incr y_sum $y
          incr count
        }
      }
    }
    if {[$inst getName] eq "core_released\$_DFF_PN0_"} {
      lassign [crc_xy $reset_sync] x y
      set x_sum $x
      set y_sum $y
      set count 1
    }
    if {$count} {
      set x [expr {min(max($x_sum / $count, $x_low), $x_high)}]
      set y [expr {min(max($y_sum / $count, $y_low), $y_high)}]
      if {[$inst getName] eq "core_released\$_DFF_PN0_"} {
        set x [expr {$x_sum / $count}]
        set y [expr {$y_sum / $count}]
      }
      lappend places $inst $x $y
    }
  }
  foreach {inst x y} $places {
    $inst setLocation $x $y
  }
}
foreach inst $moving {
  $inst setPlacementStatus PLACED
}

# Spread the new cells into the free sites round their start with the global placer, every old
# cell and core_released fixed, the last beside the core's reset synchronizer
# Legalized straight from the mean places, the cones' cells went up to 150 um from them in the
# crowded block, and 289 of their nets spanned more than 150 um. From the placer's spread, 10 did.
set released [dict get $registers core_released]
set fixed {}
foreach inst [$block getInsts] {
  if {($inst ni $moving || $inst eq $released) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
global_placement -skip_initial_place -density 0.7 -pad_left 0 -pad_right 0
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
set outside 0
foreach inst $moving {
  lassign [crc_xy $inst] x y
  if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
    incr outside
  }
}
puts "ECO: $outside of [llength $moving] new cells outside the configuration block's region"
if {$outside} {
  utl::error FLW 1014 "$outside new cells lie outside the configuration block's region."
}

# Reset every new flop from the nearest register of its reset tree
# Every net of the tree already drives the fanout limit, so repair below buffers the nets that
# these flops join.
proc crc_reset_root {net} {
  while {[set driver [crc_driver $net]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
proc crc_tree_nets {root} {
  set nets [list $root]
  foreach load [crc_loads $root] {
    set master [[[$load getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set output [[$load getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[crc_tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}
foreach inst $new_flops {
  set source [dict get $registers [dict get $reset_sources $inst]]
  set pin [expr {[$inst findITerm RESET_B] ne "NULL" ? "RESET_B" : "SET_B"}]
  set best ""
  foreach net [crc_tree_nets [crc_reset_root [[$source findITerm $pin] getNet]]] {
    foreach load [crc_loads $net] {
      if {[[[$load getInst] getMaster] isSequential]} {
        set distance [crc_distance [crc_xy $inst] [crc_xy [$load getInst]]]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1010 "No register shares the reset tree of [$source getName] with [$inst getName]."
  }
  [$inst findITerm $pin] connect $best
}

# Scan enable from the nearest old scan flop
proc crc_nearest_register {inst} {
  global registers
  set best ""
  dict for {name other} $registers {
    if {$other eq $inst || [$other findITerm SCE] eq "NULL" || [[$other findITerm SCE] getNet] eq "NULL"} {
      continue
    }
    set distance [crc_distance [crc_xy $inst] [crc_xy $other]]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach inst $new_flops {
  [$inst findITerm SCE] connect [[[crc_nearest_register $inst] findITerm SCE] getNet]
}

# Chain 8: the CRC flops follow the last configuration flop, west to east, to scan_out[8]
set crc_flops {}
foreach inst $new_flops {
  if {[string match u_config.* [$inst getName]]} {
    lappend crc_flops [list $inst {*}[crc_xy $inst]]
  }
}
set crc_flops [lmap flop [lsort -integer -index 1 $crc_flops] {lindex $flop 0}]
set port_net [[$block findBTerm "scan_out\[8\]"] getNet]
set chain_end $port_net
while {[set driver [crc_driver $chain_end]] ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
  set chain_end [[[$driver getInst] findITerm A] getNet]
}
if {[crc_driver $chain_end] eq "NULL"} {
  utl::error FLW 1011 "scan_out\[8\] is not driven from a flop."
}
set last_old [[crc_driver $chain_end] getInst]
set first_port_load ""
if {$chain_end ne $port_net} {
  foreach load [crc_loads $chain_end] {
    if {![[[$load getInst] getMaster] isSequential]} {
      set first_port_load $load
    }
  }
}
set net $chain_end
foreach inst $crc_flops {
  [$inst findITerm SCD] connect $net
  set net [[$inst findITerm Q] getNet]
}
if {$first_port_load ne ""} {
  $first_port_load disconnect
  $first_port_load connect $net
} else {
  foreach bterm [$port_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
}
puts "ECO: chain 8 continues from [$last_old getName] through [llength $crc_flops] CRC flops"
dict set figures chain8_added [llength $crc_flops]

# The core's reset state joins the shortest core chain, after that chain's flop nearest to it
# The top's flops of chains 0 to 7 follow tile 5's chain outputs, and the floorplan check holds
# their counts within one of each other.
proc crc_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [crc_driver $net]] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}
# The next flop of a chain from a net, through buffers and hold delays
proc crc_next_scan {net} {
  foreach load [crc_loads $net] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [crc_next_scan [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set last_tile ""
foreach tile [xtc_macros xtc_tile] {
  if {[xtc_instance_index [$tile getName]] == 5} {
    set last_tile $tile
  }
}
set chains [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  set net [[$last_tile findITerm "scan_out\[$chain\]"] getNet]
  while {[set next [crc_next_scan $net]] ne ""} {
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
  dict set chains $chain $members
}
set shortest [lindex [lsort -integer [lmap {chain members} $chains {llength $members}]] 0]
set candidates {}
dict for {chain members} $chains {
  if {[llength $members] == $shortest} {
    lappend candidates {*}$members
  }
}
puts "ECO: core chains hold [lmap {chain members} $chains {llength $members}] top flops"
set released [dict get $registers core_released]
set best ""
foreach other $candidates {
  if {[[$other findITerm Q] getNet] eq "NULL"} {
    continue
  }
  set next_scan ""
  foreach load [crc_loads [[$other findITerm Q] getNet]] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      set next_scan $load
    }
  }
  if {$next_scan eq ""} {
    continue
  }
  set distance [crc_distance [crc_xy $released] [crc_xy $other]]
  if {($best eq "" || $distance < $best_distance) && [crc_clock_port $other] eq "clk"} {
    set best [list $other $next_scan]
    set best_distance $distance
  }
}
if {$best eq ""} {
  utl::error FLW 1012 "No clk scan flop to chain core_released after."
}
lassign $best previous next_scan
[$released findITerm SCD] connect [[$previous findITerm Q] getNet]
$next_scan disconnect
$next_scan connect [[$released findITerm Q] getNet]
puts "ECO: core_released scans between [$previous getName] and [[$next_scan getInst] getName]"

# Clock the CRC flops from a new branch of cfg_clk
# The tree's leaves drive four or five registers each under a split buffer that already drives
# eight leaves, the cells' fanout limit. A third split on the root net, with its own leaves, gives
# the new flops as many stages as the others, so that they arrive in the same window.
set root_net [$block findNet clknet_0_cfg_clk]
if {$root_net eq "NULL"} {
  utl::error FLW 1013 "cfg_clk has no root net clknet_0_cfg_clk."
}
set leaf_master [$db findMaster sg13g2_buf_16]
set split_master [$db findMaster sg13g2_buf_8]
set groups [expr {int(ceil([llength $crc_flops] / double($fanout_limit)))}]
set split [odb::dbInst_create $block $split_master ${prefix}clk_split]
set split_net [odb::dbNet_create $block ${prefix}clk_split_net]
$split_net setSigType CLOCK
[$split findITerm A] connect $root_net
[$split findITerm X] connect $split_net
set clock_cells [list $split]
set x_sum 0
set y_sum 0
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $crc_flops [expr {$group * [llength $crc_flops] / $groups}] [expr {($group + 1) * [llength $crc_flops] / $groups - 1}]]
  set leaf [odb::dbInst_create $block $leaf_master ${prefix}clkbuf_$group]
  set leaf_net [odb::dbNet_create $block ${prefix}clknet_$group]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $split_net
  [$leaf findITerm X] connect $leaf_net
  set gx 0
  set gy 0
  foreach inst $members {
    [$inst findITerm CLK] connect $leaf_net
    lassign [crc_xy $inst] x y
    incr gx $x
    incr gy $y
  }
  set gx [expr {$gx / [llength $members]}]
  set gy [expr {$gy / [llength $members]}]
  $leaf setLocation $gx $gy
  $leaf setPlacementStatus PLACED
  incr x_sum $gx
  incr y_sum $gy
  lappend clock_cells $leaf
}
$split setLocation [expr {$x_sum / $groups}] [expr {$y_sum / $groups}]
$split setPlacementStatus PLACED
dict set figures clock_cells_added [llength $clock_cells]

# core_released on the nearest clk leaf with room
set best ""
dict for {name other} $registers {
  if {$other eq $released || [$other findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$other findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [crc_loads $net]] >= $fanout_limit} {
    continue
  }
  if {[crc_clock_port $other] ne "clk" || ![[$other getMaster] isSequential]} {
    continue
  }
  set distance [crc_distance [crc_xy $released] [crc_xy $other]]
  if {$best eq "" || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
[$released findITerm CLK] connect $best
puts "ECO: core_released on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its nearest register"

# Give the pixel handshake flops a branch of the core reset of their own
# Over the shared tree the reset's assertion reached pix_out_valid and pix_in_ready through their
# flops' clear arcs 1.8 and 0.6 ns after the output budget allows (slow corner). A copy of the
# synchronizer's scan bypass mux with the same inputs drives them alone through one buffer.
set core_sync [dict get $registers u_core_reset_sync.stage_second]
set core_mux ""
foreach load [crc_loads [[$core_sync findITerm Q] getNet]] {
  if {[string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} {
    set core_mux [$load getInst]
  }
}
if {$core_mux eq ""} {
  utl::error FLW 1015 "No scan bypass mux reads [$core_sync getName]."
}
set handshake_flops [list [dict get $registers u_feeder.output_busy] [dict get $registers u_beat_sequencer.pix_in_ready]]
set core_tree [crc_tree_nets [[$core_mux findITerm X] getNet]]
foreach inst $handshake_flops {
  if {[[$inst findITerm RESET_B] getNet] ni $core_tree} {
    utl::error FLW 1016 "[$inst getName] is not on the core reset tree of [$core_mux getName]."
  }
}
set branch_mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_2] core_reset_ports_mux]
foreach pin {A0 A1 S} {
  [$branch_mux findITerm $pin] connect [[$core_mux findITerm $pin] getNet]
}
set branch_root [odb::dbNet_create $block core_reset_ports_root]
[$branch_mux findITerm X] connect $branch_root
set branch_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] core_reset_ports_buf]
[$branch_buffer findITerm A] connect $branch_root
set branch_net [odb::dbNet_create $block core_reset_ports]
[$branch_buffer findITerm X] connect $branch_net
set flop_x 0
set flop_y 0
foreach inst $handshake_flops {
  [$inst findITerm RESET_B] disconnect
  [$inst findITerm RESET_B] connect $branch_net
  lassign [crc_xy $inst] x y
  incr flop_x [expr {$x / [llength $handshake_flops]}]
  incr flop_y [expr {$y / [llength $handshake_flops]}]
}

# Start the mux beside the old one and the buffer halfway to the flops
lassign [$core_mux getLocation] mux_x mux_y
$branch_mux setLocation $mux_x $mux_y
$branch_buffer setLocation [expr {($mux_x + $flop_x) / 2}] [expr {($mux_y + $flop_y) / 2}]
foreach inst [list $branch_mux $branch_buffer] {
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
puts "ECO: [join [lmap inst $handshake_flops { $inst getName }] { and }] reset from [$branch_mux getName] beside [$core_mux getName]"

# Legalize the new cells alone: every old cell is locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/7_2_place.odb

# Nets that the edits touched: new, or with a pin added, removed or moved
proc crc_touched_nets {signatures} {
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [crc_net_signature $net]} {
      lappend touched $net
    }
  }
  return $touched
}

# Hold every net that the ECO has not touched, so that repair keeps to the new logic
# Old cells are left free: repair splits an overloaded net by a buffer ahead of some of its loads,
# which it cannot do where a load is held, and the new cells join old reset and register nets.
proc crc_hold_nets {signatures} {
  set touched [crc_touched_nets $signatures]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && $net ni $touched} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "ECO: [llength $touched] nets touched, [llength $held] held during repair"
  return $held
}

proc crc_release_nets {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Count the instances that a repair command adds or resizes
proc crc_repair {label command} {
  global figures
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  {*}$command
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  dict set figures ${label}_added $added
  dict set figures ${label}_resized $resized
  puts "ECO: $label added $added cells and resized $resized"
}

# Repair slew, load, fanout, setup and hold of the new logic on placement estimates
set held [crc_hold_nets $start_signatures]
estimate_parasitics -placement
crc_repair repair_design {repair_design -slew_margin 40 -cap_margin 30}
crc_repair repair_setup {repair_timing -setup -repair_tns 100}
crc_repair repair_hold {repair_timing -hold -hold_margin 0.08 -repair_tns 100}
crc_release_nets $held
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Legalize what repair added, every old cell locked
proc crc_legalize {start_masters} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $start_masters $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
crc_legalize $start_masters
orfs_write_db $::env(RESULTS_DIR)/7_3_repair.odb

# Route the touched nets again from their global route, and repair antennas
proc crc_route {signatures label} {
  set touched [crc_touched_nets $signatures]
  set destroyed 0
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: $label: [llength $touched] nets to route, $destroyed of them lose their old wires"
  global_route -end_incremental
  set arguments [list -verbose 1 -output_drc $::env(REPORTS_DIR)/7_coef_crc_drc.rpt]
  detailed_route {*}$arguments
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
  }
}
crc_route $start_signatures "first round"
orfs_write_db $::env(RESULTS_DIR)/7_4_route.odb

# Repair hold once more on the extraction of the routed ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_coef_crc_round1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_coef_crc_round1.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set round_signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set round_signatures [$net getName] [crc_net_signature $net]
  }
}
set round_masters [dict create]
foreach inst [$block getInsts] {
  dict set round_masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
set held [crc_hold_nets $start_signatures]
crc_repair round2_setup {repair_timing -setup -repair_tns 100}
crc_repair round2_hold {repair_timing -hold -hold_margin 0.03 -repair_tns 100}
crc_release_nets $held
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $round_masters $name] || [lindex [dict get $round_masters $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {$changed} {
  crc_legalize $round_masters
  crc_route $round_signatures "second round"
} else {
  global_route -end_incremental
}
check_antennas -report_file $::env(REPORTS_DIR)/7_coef_crc_antennas.log
orfs_write_db $::env(RESULTS_DIR)/7_5_route.odb

# Count what changed against the start
set added 0
set moved 0
set resized 0
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $start_masters $name]} {
    incr added
    continue
  }
  lassign [dict get $start_masters $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name value} $start_masters {
  if {![dict exists $current $name] && ![string match FILLER* $name]} {
    incr removed
  }
}
dict set figures cells_added $added
dict set figures cells_removed_total $removed
dict set figures cells_resized $resized
dict set figures cells_moved $moved
dict set figures nets_touched [llength [crc_touched_nets $start_signatures]]

# Fill and hand the database to the final report
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set file [open $figures_file w]
dict for {key value} $figures {
  puts $file "$key $value"
  puts "ECO figure: $key $value"
}
close $file

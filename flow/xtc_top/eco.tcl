# xtc_top ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
source $::env(DESIGN_DIR)/clock_targets.tcl
dict set targets eco_clock_slew_ns 0.16
dict set targets eco_tile_pin_window_ns 0.05
dict set targets eco_tile_pin_stage_ns 0.125
dict set targets eco_hold_margin_ns 0.08
dict set targets eco_round2_hold_margin_ns 0.03
dict set targets eco_sram_slew_ns 0.5
dict set targets eco_sram_guard_ns 0.05
dict set targets eco_sram_tap_lead_min_ns 0.2
dict set targets eco_sram_tap_lead_max_ns 0.4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time against the extracted routing, with budgets from the built tree
# The port budgets take their reference register from the clock arrivals when the constraints are
# read, so the extraction goes in first.
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
set ::clock_tree_built 1
read_sdc $::env(XTC_SDC_FILE)
set_propagated_clock [all_clocks]

# Late arrivals at a list of pins, as min, mean and max
proc eco_spread {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

proc eco_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Register clock pins of one clock, the blocks and SRAMs aside
proc eco_register_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] ne "BLOCK"} {
      lappend pins $pin
    }
  }
  return $pins
}

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == xtc_tile" *] -filter "name == clk"]
set sram_pins [get_pins {g_tile[*].u_row_sram.u_sram/A_CLK}]
proc eco_report {label} {
  global tile_pins sram_pins
  foreach {group pins} [list tile $tile_pins sram $sram_pins core [eco_register_pins clk] \
      config [eco_register_pins cfg_clk]] {
    lassign [eco_spread $pins] low mean high
    puts [format "ECO %s: %-6s %5d pins, min %.3f, mean %.3f, max %.3f ns" \
      $label $group [llength $pins] $low $mean $high]
  }
}
eco_report "as routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Start incremental routing, so that every edit below gets its own estimate
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Pins and their places on every signal net, to find the nets that the edits touch
proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [eco_net_signature $net]
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Buffer the output ports that a flop drives directly
# Chains 0 to 7 end on a top flop since the top's flops follow tile 5, and the port buffer that
# synthesis gave the tied output does not survive stitching there. A buffer beside each such port
# keeps the port apart from the logic.
set buffered 0
foreach port [get_ports -filter "direction == output" *] {
  set bterm [$block findBTerm [get_full_name $port]]
  set driver [eco_driver [$bterm getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, 20.0), [[$block getDieArea] xMax] / double($dbu) - 20.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, 20.0), [[$block getDieArea] yMax] / double($dbu) - 20.0)}]
  set name eco_port_$buffered
  insert_buffer -net [get_nets [string map {\\ {}} [[$bterm getNet] getName]]] -buffer_cell sg13g2_buf_4 \
    -buffer_name $name -net_name $name -location [list $x $y]
  incr buffered
}
puts "ECO: $buffered output ports buffered"

# Upsize the 1x port buffers that drive long port nets
# Placement leaves some output port buffers beside their logic, up to 890 um from the east edge,
# and the extracted wire then loads a 1x buffer past its 300 fF limit. A 4x buffer in the same
# place drives it within limits.
set upsized 0
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach port [get_ports -filter "direction == output" *] {
  set bterm [$block findBTerm [get_full_name $port]]
  set driver [eco_driver [$bterm getNet]]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_1"} {
    continue
  }
  set box [$bterm getBBox]
  lassign [$driver getAvgXY] found x y
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
  if {$distance > 300.0} {
    [$driver getInst] swapMaster $port_master
    incr upsized
  }
}
puts "ECO: $upsized port buffers upsized to sg13g2_buf_4"

# Lift the early tile clock pins toward the latest one, or toward the top's registers
# The tree reaches the six tile pins over 0.3 ns once routed, against 0.2 ns allowed, because the
# tile pin nets run 800 um to 5 mm. Once routed, the pins can also come in early against the top's
# registers, whose tree was balanced to the pins' placement estimate: on the 828.96 um tile they
# came 0.13 ns earlier than that estimate, and the tile registers ran 0.24 ns ahead of the top's
# clk registers and 0.07 ns ahead of its cfg_clk registers. So the target is the later of the
# latest pin less a window and the midpoint of the two register groups' means less the tile's
# mean insertion delay. Each early pin gets a chain of buffers beside it. The new nets
# have no extraction yet, so the chain's length comes from a stage delay of 0.125 ns. Routed
# chains of sg13g2_buf_8 showed 0.2 ns for the first stage and 0.13 ns for each further one at the
# slow corner, so the pins stop short of the target rather than pass it.
set latest_pin 0.0
foreach pin $tile_pins {
  set latest_pin [expr {max($latest_pin, [get_property $pin arrival_max_rise])}]
}
lassign [eco_spread [eco_register_pins clk]] low core_mean high
lassign [eco_spread [eco_register_pins cfg_clk]] low config_mean high
set target [expr {max($latest_pin - [dict get $targets eco_tile_pin_window_ns],
  ($core_mean + $config_mean) / 2.0 - [dict get $targets tile_insertion_ns])}]
set stage [dict get $targets eco_tile_pin_stage_ns]
set lifted 0
foreach pin $tile_pins {
  set arrival [get_property $pin arrival_max_rise]
  set stages [expr {max(0, int(round(($target - $arrival) / $stage)))}]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set count 0} {$count < $stages} {incr count} {
    set name eco_clock_lift_$lifted
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name $name -net_name $name \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4.0 + 4.0 * $count}]]
    incr lifted
  }
  puts [format "ECO: %s at %.3f ns, %d buffers toward %.3f ns" [get_full_name $pin] $arrival $stages $target]
}

# Move leaf clock buffers to their registers where the edges come in slow
# Clock edges reached 154 ps at the typical corner on a leaf net whose buffer stood 300 um from
# its registers. Such a buffer moves to the centre of its loads, which adds no stage to the
# branch.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [eco_driver $net]] eq "NULL"} {
    continue
  }
  set worst 0.0
  set x_sum 0
  set y_sum 0
  set count 0
  set registers 1
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set registers 0
    }
    set worst [expr {max($worst, [get_property [eco_pin $iterm] slew_max_rise])}]
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    incr count
  }
  if {!$registers || !$count || $worst <= [dict get $targets eco_clock_slew_ns]} {
    continue
  }

  # The tree's dummy loads on the net move with the buffer, to keep the branch's load
  set inst [$driver getInst]
  foreach cell [list $inst {*}$dummies] {
    $cell setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $cell setPlacementStatus PLACED
  }
  puts [format "ECO: %s moved to its %d registers, edges %.3f ns" [$inst getName] $count $worst]
  incr moved
}
puts "ECO: $moved leaf clock buffers moved"
eco_report "after the clock edits"

# Hang each SRAM clock pin that left its window on a tree net inside it
# The clock step hangs the SRAM clock pins on tree nets by their placement estimates. Once routed,
# two pins of run release_1_1_1 lay outside their window of 0 to 0.5 ns before the top registers'
# mean (SRAM 0 0.055 ns late, SRAM 2 0.526 ns early, at the slow corner). A pin within a guard of
# either end moves to the nearest ungated tree buffer whose output runs 0.2 to 0.4 ns ahead of the
# mean, which leaves room for the new wire, and the buffers that fed it alone are taken out.
proc eco_ungated_port {net} {
  while {[set driver [eco_driver $net]] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}
lassign [eco_spread [eco_register_pins clk]] low core_mean high
set guard [dict get $targets eco_sram_guard_ns]
set late_limit [expr {$core_mean - $guard}]
set early_limit [expr {$core_mean - [dict get $targets sram_early_ns] + $guard}]
set tap_latest [expr {$core_mean - [dict get $targets eco_sram_tap_lead_min_ns]}]
set tap_earliest [expr {$core_mean - [dict get $targets eco_sram_tap_lead_max_ns]}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property [eco_pin $output] arrival_max_rise]
  if {$arrival >= $tap_earliest && $arrival <= $tap_latest && [llength [[$output getNet] getITerms]] < 8
      && [eco_ungated_port [$output getNet]] eq "clk"} {
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] $x $y $arrival]
  }
}
set rehung 0
foreach pin $sram_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $early_limit && $arrival <= $late_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found px py
  set best ""
  foreach tap $taps {
    lassign $tap net x y tap_arrival
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 961 "No clock tap in the window for [get_full_name $pin]."
    continue
  }
  lassign $best net x y tap_arrival
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  set removed 0
  while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [eco_driver $old]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $upstream
    incr removed
  }
  puts [format "ECO: %s at %.3f ns moved to %s at %.3f ns, %.0f um away, %d buffers taken out" \
    [get_full_name $pin] $arrival [$net getName] $tap_arrival [expr {$best_distance / double($dbu)}] $removed]
  incr rehung
}
puts [format "ECO: %d SRAM clock pins moved, window %.3f to %.3f ns" $rehung $early_limit $late_limit]

# Buffer the SRAM inputs that see slow edges at the end of a long net
# A repair buffer of placement drove the address bit of two neighbouring SRAMs, 1.1 mm apart, and
# the far pin's edge came in at 0.65 ns against the SRAM's 0.60 ns at the slow corner. A buffer
# beside each such pin drives it alone.
set sram_buffers 0
foreach sram [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= [dict get $targets eco_sram_slew_ns]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set name eco_sram_$sram_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name $name -net_name $name \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 8.0}]]
    puts [format "ECO: %s at %.3f ns of slew, buffered" [get_full_name $pin] $slew]
    incr sram_buffers
  }
}
puts "ECO: $sram_buffers SRAM inputs buffered"

# Upsize the gates that drive an extracted net past their slew or capacitance limit
# SRAM 0's write data leaves the band for its registers in the channel over SRAM 1. One 1x gate in
# the band drove a net that the detailed router took round SRAM 1: 324 fF against the gate's
# 300 fF limit, and 3.1 ns edges at the channel's inverter against 2.5 ns (sign-off, slow
# corner), which repair at global route had not foreseen. The next drive strength of the same
# gate, in the same place, drives such a net within its limits, and adds no stage.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -corner slow
set limit_report [sta::redirect_string_end]
set limit_drivers {}
foreach line [split $limit_report "\n"] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin_name]} {
    utl::error FLW 981 "Unread line of the limit report: $line"
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "ECO: $pin_name over its limit is a port, left to the port buffers"
    continue
  }
  set driver [eco_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "NULL"} {
    utl::error FLW 982 "No driver for $pin_name, which is over its limit."
  }
  dict set limit_drivers [[$driver getInst] getName] $pin_name
}
set limit_upsized 0
dict for {name pin_name} $limit_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![regexp {^(.*_)([0-9]+)$} $master -> family strength]} {
    utl::error FLW 983 "$name ($master) drives $pin_name over its limit and has no larger drive."
  }
  set larger ""
  foreach candidate {2 4 8 16} {
    if {$candidate > $strength && [set found [[ord::get_db] findMaster $family$candidate]] ne "NULL"} {
      set larger $found
      break
    }
  }
  if {$larger eq ""} {
    utl::error FLW 984 "$name ($master) drives $pin_name over its limit and has no larger drive."
  }
  $inst swapMaster $larger
  puts "ECO: $name upsized from $master to [$larger getName], for $pin_name"
  incr limit_upsized
}
puts "ECO: $limit_upsized gates upsized for their limits"

# Repair hold at both corners against the extracted wires
# New nets here have no parasitics, since the database's extraction covers only the old ones.
# Hold buffers sit beside their loads on short nets, so this holds for them; repair of slew, load
# and setup in this state made longer nets worse, and stays in the route stage.
repair_timing -hold -hold_margin [dict get $targets eco_hold_margin_ns] -repair_tns 100
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Legalize the new, resized and moved cells alone, take the old wires off every net whose pins
# changed or moved, and route those nets again
proc eco_commit {masters signatures label} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]
        && [dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [eco_net_signature $net]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO: $rerouted nets lose their wires, $unrouted nets have none ($label)"
  global_route -end_incremental
  global_connect
  set arguments [list -verbose 1 -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt]
  detailed_route {*}$arguments
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
  }
}
eco_commit $masters $signatures "first round"

# Repair hold once more on the extraction of the ECO's own routing
# The edits above are timed on estimates for the nets that they touch. In the second routed top
# of run outline_1_1 the ECO's estimate gave every hold path 0.08 ns or more, but once routed, the
# flow's final report and sign-off found a sequencer path at -0.010 and -0.004 ns at the fast
# corner, whose launching leaf clock buffer the ECO had moved to its registers. So the routed
# database is extracted as in the final report, hold is repaired again to a smaller margin, and
# what changed is routed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_round1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_round1.spef
}
puts "ECO: after the first round, on its extraction"
eco_report "after the first round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [eco_net_signature $net]
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin [dict get $targets eco_round2_hold_margin_ns] -repair_tns 100
report_worst_slack -min -digits 3
eco_commit $masters $signatures "second round"
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

# Fill and hand the database to the final report
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

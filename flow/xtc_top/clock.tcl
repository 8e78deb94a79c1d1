# xtc_top clock tree: trunks, repair and hold

source $::env(DESIGN_DIR)/geometry.tcl
source $::env(DESIGN_DIR)/clock_targets.tcl
set block [ord::get_db_block]

# Count port budgets from the registers' mean clock arrival, now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(XTC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Late arrival at a list of pins, as min, mean and max
# With both corners loaded, the late arrival is the slow corner's.
proc xtc_arrivals {pins} {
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

proc xtc_clock_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getType] ne "BLOCK"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc xtc_report_groups {label} {
  foreach {group pins} [list \
      tile [get_pins -of_objects [get_cells -filter "ref_name == xtc_tile" *] -filter "name == clk"] \
      sram [get_pins {g_tile[*].u_row_sram.u_sram/A_CLK}] \
      core [xtc_clock_pins clk] \
      config [xtc_clock_pins cfg_clk]] {
    lassign [xtc_arrivals $pins] low mean high
    puts [format "Clock %s: %-6s %5d pins, min %.3f, mean %.3f, max %.3f ns" \
      $label $group [llength $pins] $low $mean $high]
  }
}
xtc_report_groups "after the tree"

# Split the clock nets that drive more than eight loads
# Where a gated branch's registers sit close together, the tree builder drops the middle levels
# and its root buffer drove up to 32 buffers, over the cells' fanout limit of 8. Each group of
# eight loads, taken in order along x, gets a buffer at its centre. A group lies within a few tens
# of um, so a 4x buffer drives it: the 34 sg13g2_buf_16 of run outline_1_1 took 0.69 mW on the
# workload.
set fanout_limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign $load x y iterm
      incr x_sum $x
      incr y_sum $y
      lappend pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x_sum / double([llength $group]) / $dbu}]
    set y [expr {$y_sum / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name clk_split_$split -net_name clk_split_$split -location [list $x $y]
    incr split
  }
}
estimate_parasitics -placement
puts "Clock: $split buffers split nets over a fanout of $fanout_limit"
xtc_report_groups "after the split"

# Rebuild the tree builder's delay chain at the clock root from 2x buffers
# To let the top's registers arrive with the tile registers, the tree builder delays the whole
# register tree behind a chain of 19 sg13g2_buf_16 from the clk pin, each driving only the next.
# On the workload that chain took about 0.44 mW (sign-off of run outline_1_1). A 2x buffer gives a
# stage of about the same delay at a fraction of the power. The chain's cells become
# sg13g2_buf_2, and cells come off its end, or go on, until its delay at the slow corner lies
# within one stage below the tree builder's. Every register is behind the chain, so their skew
# does not change, and the steps below measure the arrivals anew.
set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
set chain {}
set net [[$block findBTerm clk] getNet]
while {1} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf* [[$iterm getInst] getName]]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    break
  }
  set inst [lindex $next 0]
  lappend chain $inst
  set net [[$inst findITerm X] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    break
  }
}
proc xtc_chain_delay {chain} {
  return [get_property [get_pins [string map {\\ {}} [[lindex $chain end] getName]]/X] arrival_max_rise]
}
if {[llength $chain] >= 2} {
  set before [xtc_chain_delay $chain]
  set cells_before [llength $chain]
  foreach inst $chain {
    $inst swapMaster $chain_master
  }
  estimate_parasitics -placement
  set after [xtc_chain_delay $chain]
  set stage [expr {$after / [llength $chain]}]
  # Too slow: join the last cell's input to its load and take the cell out
  while {$after > $before && [llength $chain] > 1} {
    set last [lindex $chain end]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    set chain [lrange $chain 0 end-1]
    estimate_parasitics -placement
    set after [xtc_chain_delay $chain]
  }
  # Too fast by more than a stage: add cells at the end
  set added 0
  while {$after < $before - $stage && $added < 20} {
    set last [lindex $chain end]
    lassign [$last getLocation] x y
    set name clk_chain_$added
    insert_buffer -net [[[$last findITerm X] getNet] getName] -buffer_cell sg13g2_buf_2 \
      -buffer_name $name -net_name $name \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron]) - 4.0}]]
    lappend chain [$block findInst $name]
    incr added
    estimate_parasitics -placement
    set after [xtc_chain_delay $chain]
  }
  puts [format "Clock: root delay chain of %d sg13g2_buf_16, %.3f ns, now %d sg13g2_buf_2, %.3f ns" \
    $cells_before $before [llength $chain] $after]
} else {
  utl::error FLW 942 "No delay chain of the tree builder at the clk pin ([llength $chain] cells)."
}
xtc_report_groups "after the root chain"

# Delay the configuration clock to arrive with the tile registers
# cfg_clk has 75 registers near its pin, so its own tree is three levels deep and arrives about
# 2.4 ns ahead of the tile registers. Delay cells go in ahead of its root, one at a time, until the
# mean reaches the tile pins' mean plus the tile's insertion delay, less half a cell.
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == xtc_tile" *] -filter "name == clk"]
set target [expr {[lindex [xtc_arrivals $tile_pins] 1] + [dict get $targets tile_insertion_ns]}]
set port [$block findBTerm cfg_clk]
set port_box [$port getBBox]
set x [expr {[$port_box xMin] / double([$block getDbUnitsPerMicron])}]
set y [expr {[$port_box yMin] / double([$block getDbUnitsPerMicron]) - 20.0}]
set step 0.0
for {set count 0} {$count < 12} {incr count} {
  set mean [lindex [xtc_arrivals [xtc_clock_pins cfg_clk]] 1]
  if {$mean + $step / 2.0 >= $target} {
    break
  }
  insert_buffer -net cfg_clk -buffer_cell [dict get $targets trunk_cell] \
    -buffer_name cfg_clk_trunk_$count -net_name cfg_clk_trunk_$count -location [list $x $y]
  set y [expr {$y - 5.0}]
  estimate_parasitics -placement
  set step [expr {[lindex [xtc_arrivals [xtc_clock_pins cfg_clk]] 1] - $mean}]
}
puts [format "Clock: %d trunk cells on cfg_clk, target %.3f ns" $count $target]
xtc_report_groups "after the trunk"

# Driver of a net, or NULL
proc xtc_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

# Clock gate that starts a register's branch, through the tree's buffers, or an empty string
proc xtc_branch {net} {
  while {[set driver [xtc_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Clock port that feeds a net through buffers alone, or an empty string behind a gate
proc xtc_ungated_port {net} {
  while {[set driver [xtc_driver $net]] ne "NULL"} {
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

# Lift the gated branches that run early
# The tree builder leaves the means of the gated branches up to 0.8 ns apart. A buffer ahead of an
# early gate delays its whole branch by about a tenth of a nanosecond.
set floor [expr {$target - [dict get $targets branch_early_ns]}]
set lifted 0
for {set round 0} {$round < 3} {incr round} {
  set branches [dict create]
  foreach pin [xtc_clock_pins clk] {
    set gate [xtc_branch [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate ne ""} {
      dict lappend branches $gate $pin
    }
  }
  set changed 0
  dict for {gate pins} $branches {
    if {[lindex [xtc_arrivals $pins] 1] >= $floor} {
      continue
    }
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [dict get $targets branch_cell] \
      -load_pins [get_pins [string map {\\ {}} [$gate getName]]/CLK] \
      -buffer_name clk_lift_${lifted} -net_name clk_lift_${lifted} \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4.0}]]
    incr lifted
    incr changed
  }
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}
puts [format "Clock: %d buffers ahead of early clock gates, floor %.3f ns" $lifted $floor]

# Hang each SRAM clock pin on the nearest ungated tree net that runs early by the wanted amount
# The tree builder balances the SRAM clock pins against the registers, and they came up to 0.34 ns
# late. Each pin moves to a buffer's output in the window, and the branch that it leaves is taken
# out back to the first buffer that still has other loads.
lassign [xtc_arrivals [xtc_clock_pins clk]] low core_mean high
set latest [expr {$core_mean - [dict get $targets sram_lead_min_ns]}]
set earliest [expr {$core_mean - [dict get $targets sram_lead_max_ns]}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property [get_pins [string map {\\ {}} [$inst getName]]/X] arrival_max_rise]
  if {$arrival >= $earliest && $arrival <= $latest && [llength [[$output getNet] getITerms]] < 8
      && [xtc_ungated_port [$output getNet]] eq "clk"} {
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] $x $y]
  }
}
foreach sram [xtc_macros RM_IHPSG13_1P_512x64_c2_bm_bist] {
  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 941 "No clock tap in the window for [$sram getName]."
    continue
  }
  set old [$pin getNet]
  $pin disconnect
  $pin connect $best
  # Take out what fed only this pin
  set net $old
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [xtc_driver $net]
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
    odb::dbNet_destroy $net
    set net $upstream
  }
  puts [format "Clock: [$sram getName] A_CLK on %s, %.0f um away" [$best getName] [expr {$best_distance / 1000.0}]]
}
estimate_parasitics -placement
xtc_report_groups "after the branches"

# Buffer the test controls for slew, fanout and load
# The functional constraints hold scan_en and scan_mode by case analysis, and repair leaves a net
# with a constant alone, so scan_en reached 2,326 scan enables through one net. Lift the cases
# for this repair alone.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Legalize the trunk and buffers, then repair setup with every move
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup

# Repair hold at both corners, the SRAM inputs most of all
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Tie the supply pins of the tree's buffers and the repairs
global_connect
estimate_parasitics -placement
xtc_report_groups "after repair"
report_wns -max
report_tns -max
report_worst_slack -min

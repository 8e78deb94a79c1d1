# Clock arrival through the hierarchy

# Sourced by the clock report with one corner loaded and the tree's clocks propagated. Tile
# registers are counted as the tile's clock pin arrival plus the tile's own register arrivals.

proc hierarchy_summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# Register clock pins of one clock, the blocks' pins aside
proc hierarchy_register_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] ne "BLOCK"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc hierarchy_arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

set block_master xtc_tile
set block_clock clk
set memory_clock {g_tile[*].u_row_sram.u_sram/A_CLK}
lassign [dict get $targets tile_registers_ns $corner] inside_min inside_mean inside_max

# Collect each group's late arrivals
set block_pins [get_pins -of_objects [get_cells -filter "ref_name == $block_master" *] \
  -filter "name == $block_clock"]
set groups [dict create \
  tile_pins [hierarchy_arrivals $block_pins] \
  sram_pins [hierarchy_arrivals [get_pins $memory_clock]] \
  top_registers [hierarchy_arrivals [hierarchy_register_pins clk]] \
  cfg_registers [hierarchy_arrivals [hierarchy_register_pins cfg_clk]]]

puts "Clock hierarchy: $source at $corner, $parasitics parasitics"
puts [format "  %-16s %6s %8s %8s %8s %8s" group pins min mean max spread]
dict for {group values} $groups {
  lassign [hierarchy_summary $values] low mean high
  dict set summary $group [list $low $mean $high]
  puts [format "  %-16s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $values] $low $mean $high \
    [expr {$high - $low}]]
}

# Tile registers from the pins and the tile's own arrivals
lassign [dict get $summary tile_pins] pin_min pin_mean pin_max
set tile_low [expr {$pin_min + $inside_min}]
set tile_mean [expr {$pin_mean + $inside_mean}]
set tile_high [expr {$pin_max + $inside_max}]
puts [format "  %-16s %6s %8.3f %8.3f %8.3f %8.3f" tile_registers - $tile_low $tile_mean $tile_high \
  [expr {$tile_high - $tile_low}]]

# Judge each target and print one line for it
set failures 0
proc hierarchy_judge {ok text} {
  upvar failures failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
}

set limit [dict get $targets tile_pin_max_ns]
hierarchy_judge [expr {$pin_max <= $limit}] [format "tile pins: latest %.3f ns, at most %.3f ns" $pin_max $limit]
set limit [dict get $targets tile_pin_spread_ns]
hierarchy_judge [expr {$pin_max - $pin_min <= $limit}] \
  [format "tile pins: spread %.3f ns, at most %.3f ns" [expr {$pin_max - $pin_min}] $limit]

set window [dict get $targets register_window_ns]
foreach group {top_registers cfg_registers} {
  lassign [dict get $summary $group] low mean high
  set offset [expr {$mean - $tile_mean}]
  hierarchy_judge [expr {abs($offset) <= $window}] \
    [format "%s: mean %.3f ns, %+.3f ns from the tile registers' mean %.3f ns, within %.3f ns" \
      $group $mean $offset $tile_mean $window]
}

set early [dict get $targets sram_early_ns]
lassign [dict get $summary top_registers] core_low core_mean core_high

# List each SRAM clock pin's lead on the top registers' mean
foreach pin [get_pins $memory_clock] {
  set arrival [get_property $pin arrival_max_rise]
  puts [format "  %-40s %8.3f ns, %+.3f ns from the top registers' mean" [get_full_name $pin] $arrival \
    [expr {$arrival - $core_mean}]]
}
lassign [dict get $summary sram_pins] sram_low sram_mean sram_high
hierarchy_judge [expr {$sram_low >= $core_mean - $early && $sram_high <= $core_mean}] \
  [format "sram pins: %.3f to %.3f ns, within %.3f ns before the top registers' mean %.3f ns" \
    $sram_low $sram_high $early $core_mean]

# Every register through the hierarchy, the SRAMs aside since they may run early
set lows [list $tile_low [lindex [dict get $summary top_registers] 0] [lindex [dict get $summary cfg_registers] 0]]
set highs [list $tile_high [lindex [dict get $summary top_registers] 2] [lindex [dict get $summary cfg_registers] 2] $sram_high]
set earliest [tcl::mathfunc::min {*}$lows]
set latest [tcl::mathfunc::max {*}$highs]
set limit [dict get $targets insertion_max_ns]
hierarchy_judge [expr {$latest <= $limit}] [format "hierarchy insertion: %.3f ns, at most %.3f ns" $latest $limit]
set latest_register [tcl::mathfunc::max {*}[lrange $highs 0 2]]
set limit [dict get $targets skew_max_ns]
hierarchy_judge [expr {$latest_register - $earliest <= $limit}] \
  [format "hierarchy skew: %.3f ns, at most %.3f ns" [expr {$latest_register - $earliest}] $limit]

if {$failures} {
  puts "Clock hierarchy: $corner failed $failures targets"
  exit 1
}
puts "Clock hierarchy: $corner passed"
exit 0

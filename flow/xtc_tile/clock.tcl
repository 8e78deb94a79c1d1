# Tile clock tree: port budgets from the built tree

# Count port budgets from the registers' mean clock arrival, now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Repair setup with every move
repair_timing_helper -setup

# The rebuffer cell that a rebuffer cell drives alone, if any
proc next_rebuffer {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

# Names of the rebuffer cells that stand in strings of two or more
proc rebuffer_strings {block} {
  set rebuffers {}
  set followers {}
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend rebuffers $inst
      set next [next_rebuffer $inst]
      if {$next ne ""} {
        dict set followers [$next getName] 1
      }
    }
  }
  set names {}
  foreach inst $rebuffers {
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    set string [list [$inst getName]]
    set last $inst
    while {[set next [next_rebuffer $last]] ne ""} {
      lappend string [$next getName]
      set last $next
    }
    if {[llength $string] >= 2} {
      lappend names {*}$string
    }
  }
  return $names
}

# Remove the strings of rebuffer cells that setup repair leaves
# Repair strings up to 23 of them on side branches of lane 2's lateral add. Legalization then
# spreads them and the side branch misses setup by 0.38 ns. They are removed by name, because
# remove_buffers without names strips every buffer, the clock tree too.
set block [ord::get_db_block]
set strung [rebuffer_strings $block]
puts "Clock: removing [llength $strung] rebuffer cells strung in series"
if {[llength $strung]} {
  remove_buffers {*}$strung
}
detailed_placement
estimate_parasitics -placement

# Recover setup by sizing and pin swaps alone, then repair hold at the fast corner
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Tie the supply pins of the tree's buffers and the repairs
global_connect
estimate_parasitics -placement
puts "Clock: [llength [rebuffer_strings $block]] rebuffer cells left in strings"
report_wns -max
report_tns -max
report_worst_slack -min

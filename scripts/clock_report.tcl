# Clock insertion and skew report

set corner $::env(CLOCK_CORNER)
set source $::env(CLOCK_SOURCE)
set results $::env(RESULTS_DIR)

# Load one corner, with the tree's clocks propagated
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$source.odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Use the extracted parasitics where the stage wrote them, else estimate them
set spef $results/$source.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {[string index $source 0] >= 5} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# Read the limits, which the environment can override
set targets {}
source $::env(CLOCK_TARGETS)
foreach {name variable} {insertion_max_ns CLOCK_INSERTION_LIMIT skew_max_ns CLOCK_SKEW_LIMIT} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set targets $name $::env($variable)
  }
}

# A top that gives its blocks' own register arrivals is judged through the hierarchy
if {[dict exists $targets tile_registers_ns]} {
  source [file join [file dirname [info script]] clock_hierarchy.tcl]
}

# Find the clock gate or port that feeds a net, through the tree's buffers
proc branch_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[[$driver getMaster] getName] in $::gate_masters} {
      return [string map {\\ {}} [$driver getName]]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
}
set gate_masters [dict get $targets gate_masters]

# Collect the late rising arrival at every register clock pin, derates included
set arrivals {}
set branches {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  lappend arrivals [list $name $arrival]
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend branches [branch_of $net] $arrival
}
if {![llength $arrivals]} {
  puts "FAIL clock pins: no register clock pins found"
  exit 1
}
set arrivals [lsort -real -index 1 $arrivals]
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 1]}]
}
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set mean [expr {$sum / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

puts "Clock report: $source at $corner, $parasitics parasitics, [llength $arrivals] register clock pins"
puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "  latest   %.3f ns at %s" $latest $latest_pin]

# Report each branch below a clock gate
puts [format "  %-50s %6s %8s %8s %8s" branch pins min mean max]
foreach branch [lsort [dict keys $branches]] {
  set values [lsort -real [dict get $branches $branch]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts [format "  %-50s %6d %8.3f %8.3f %8.3f" $branch [llength $values] [lindex $values 0] \
    [expr {$total / [llength $values]}] [lindex $values end]]
}

# Judge insertion and skew against the limits
set insertion_limit [dict get $targets insertion_max_ns]
set skew_limit [dict get $targets skew_max_ns]
set insertion_ok [expr {$latest <= $insertion_limit}]
set skew_ok [expr {$skew <= $skew_limit}]
puts [format "%s insertion: min %.3f, mean %.3f, max %.3f ns, at most %.3f ns" \
  [expr {$insertion_ok ? "PASS" : "FAIL"}] $earliest $mean $latest $insertion_limit]
puts [format "%s skew: %.3f ns, at most %.3f ns" [expr {$skew_ok ? "PASS" : "FAIL"}] $skew $skew_limit]
if {!$insertion_ok || !$skew_ok} {
  puts "Clock report: $corner failed"
  exit 1
}
puts "Clock report: $corner passed"

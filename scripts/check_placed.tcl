# Placed design checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc report {name ok detail} {
  upvar failures failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Read the mode's constraints and keep every warning that the read gives
set sdc $::env(CHECK_SDC)
sta::redirect_string_begin
read_sdc $sdc
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $warnings]
report "sdc names" [expr {$unmatched == 0}] "$unmatched names in [file tail $sdc] match nothing"
source $::env(PLATFORM_DIR)/setRC.tcl

# Check every endpoint for a constraint
sta::redirect_string_begin
set setup_clean [check_setup -verbose]
set setup_report [sta::redirect_string_end]
puts -nonewline $setup_report
set setup_warnings [regexp -all -line {^Warning:} $setup_report]
report "constraints" [expr {$setup_clean && $setup_warnings == 0}] \
  "check_setup gave $setup_warnings warnings with [file tail $sdc]"

# Check legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  report "placement" 0 $message
} else {
  report "placement" 1 "check_placement found nothing"
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report "placed" [expr {$unplaced == 0}] "$unplaced instances are not placed"

# Check every supply pin for a supply net with a grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$floating < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
      incr floating
    }
  }
}
report "supply pins" [expr {$floating == 0}] "$floating supply pins without a supply net"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pins [llength [$net getBTerms]]
  set wires [llength [$net getSWires]]
  report "supply net [$net getName]" [expr {$pins > 0 && $wires > 0}] "$pins block pins, $wires special wires"
}

if {$failures} {
  puts "CI checks: $failures failed"
  exit 1
}
puts "CI checks: all passed"

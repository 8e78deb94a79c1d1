# Port slacks of one mode and corner

set side $::env(PORT_SLACKS_SIDE)
set spef $::env(PORT_SLACKS_SPEF)
set sdc $::env(PORT_SLACKS_SDC)
set result $::env(PORT_SLACKS_RESULT)
set started [clock seconds]

proc progress {text} {
  puts "\[port_slacks\] [expr {[clock seconds] - $::started}] s: $::side: $text"
}

foreach lib $::env(PORT_SLACKS_LIBS) {
  read_liberty $lib
}

if {$side eq "project"} {
  # Read the database and the project's SDC as sign-off does, on the built clock tree
  read_db $::env(PORT_SLACKS_ODB)
  read_spef $spef
  foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $::env($name)
  }
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(PORT_SLACKS_ROOT)
  foreach file $sdc {
    source $file
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # Read the extraction again, since the SDC asked for arrivals before its last loads
  read_spef $spef
} elseif {$side eq "handoff"} {
  # Read the hand-off's netlist, extraction and plain SDC, and nothing else
  read_verilog $::env(PORT_SLACKS_NETLIST)
  link_design $::env(PORT_SLACKS_TOP)

  # Let the SDC open no file but its own
  namespace eval ::port_slacks {}
  rename ::open ::port_slacks::open
  proc ::open {name args} {
    if {[file normalize $name] ne [file normalize $::sdc]} {
      error "the hand-off SDC opens $name"
    }
    ::port_slacks::open $name {*}$args
  }
  foreach command {source exec load} {
    rename ::$command ::port_slacks::$command
    proc ::$command {args} [format {error "the hand-off SDC calls %s $args"} $command]
  }
  read_sdc $sdc
  foreach command {open source exec load} {
    rename ::$command {}
    rename ::port_slacks::$command ::$command
  }
  read_spef $spef
} else {
  error "unknown side $side"
}
progress "[join [lmap file $sdc { file tail $file }] {, }] read"

# Time with sign-off's analysis settings
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Write the worst setup and hold slack through every port, in ns
proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return untimed
  }
  return [format %.6f $value]
}

set handle [open $result w]
set count 0
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output tristate bidirect}} continue
  puts $handle "port\t[sta::get_full_name $pin]\t$direction\t[slack $pin max]\t[slack $pin min]"
  incr count
}
$iterator finish

# Write the worst setup and hold slack of the paths through the flops' clear arcs, for each pair of
# clocks, so that constraints that time those arcs differently are told apart
set clears [get_pins -quiet -hierarchical */RESET_B]
set cleared [get_pins -quiet -of_objects [get_cells -quiet -of_objects $clears] -filter "direction == output"]
# The pairs come from each path's own clocks, since OpenSTA finds no path for -from a clock together
# with -through.
set worst {}
if {[llength $clears] && [llength $cleared]} {
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -through $clears -through $cleared \
        -group_path_count 100000000 -endpoint_path_count 1] {
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if {$launch eq "" || $capture eq ""} continue
      set key [list $delay [get_name $launch] [get_name $capture]]
      set value [get_property $end slack]
      if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
  }
}
set pairs 0
set names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach launch $names {
  foreach capture $names {
    set slacks [lmap delay {max min} {
      expr {[dict exists $worst [list $delay $launch $capture]] ?
        [format %.6f [dict get $worst [list $delay $launch $capture]]] : "untimed"}
    }]
    puts $handle "clear\t$launch>$capture\t[lindex $slacks 0]\t[lindex $slacks 1]"
    incr pairs
  }
}
puts $handle "end"
close $handle
progress "$count ports and $pairs clock pairs through clear arcs written to [file tail $result]"

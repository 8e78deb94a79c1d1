# Flat timing of xtc_top

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_out $::env(FLAT_TOP_OUT)
set tile_out $::env(FLAT_TILE_OUT)
set result $::env(FLAT_RESULT)
set started [clock seconds]

proc progress {text} {
  puts "\[flat\] [expr {[clock seconds] - $::started}] s: $text"
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Corner libraries, with the tile's Liberty view in the run that replaces its netlist
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Netlists, the tile's first unless it enters as a view
if {$tile_out ne ""} {
  read_verilog $tile_out/layout/final.v
}
read_verilog $top_out/layout/final.v
link_design xtc_top
set tiles [lsort [lmap cell [get_cells -filter {ref_name == xtc_tile} *] { get_full_name $cell }]]
if {[llength $tiles] != 6} {
  error "expected six xtc_tile instances, found [llength $tiles]"
}
progress "linked xtc_top with [llength $tiles] tiles ([expr {$tile_out eq "" ? "Liberty view" : "flat"}])"

# Parasitics of the top, then of each tile instance
# OpenSTA joins each boundary net's three parts at the tile pins into one network.
proc read_parasitics {} {
  global top_out tile_out corner tiles
  read_spef $top_out/parasitics/$corner.spef
  if {$tile_out eq ""} return
  foreach tile $tiles {
    read_spef -path $tile $tile_out/parasitics/$corner.spef
  }
}
read_parasitics
progress "parasitics read"

# Find drivers with loads that no SPEF annotated
# Dummy clock loads and unread SRAM outputs drive nothing, so they are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  set pins [sta::net_connected_pins_sorted $net]
  if {[llength $pins] > 1} {
    lappend unannotated $name
  }
}
progress "[llength $unannotated] loaded drivers without parasitics"

# Tile exceptions
# The tile's case analysis must hold flat through the top's own, and any other exception in the
# tile's constraints would have to be added here for every instance, so the run stops on one.
set tile_cases {}
set handle [open $::env(FLAT_TILE_SDC)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|set_data_check|set_sense)\M} $line -> command]} {
    error "$::env(FLAT_TILE_SDC) sets $command, which the flat run does not yet apply to each tile instance"
  }
  if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value ports]} {
    foreach port $ports {
      lappend tile_cases $port $value
    }
  }
}
close $handle

# Constraints, with budgets from the built tree and every clock propagated
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
foreach file $::env(FLAT_SDC) {
  source $file
}
cd $here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
progress "constraints read from $::env(FLAT_SDC)"

# Read the parasitics again, since the arrivals that the SDC asked for left each net's reduced model
# from before set_load in place
read_parasitics
progress "parasitics read again"

set out [open $result.part w]
proc emit {args} {
  puts $::out [join $args \t]
}
emit run $mode $corner [expr {$tile_out eq "" ? "view" : "flat"}]

# Record every input, so that a result older than its inputs can be told apart
set inputs [concat $::env(FLAT_LIBS) [list $top_out/layout/final.v $top_out/parasitics/$corner.spef] \
  $::env(FLAT_SDC) [list $::env(FLAT_TILE_SDC) /opt/signoff/sdc.tcl]]
if {$tile_out ne ""} {
  lappend inputs $tile_out/layout/final.v $tile_out/parasitics/$corner.spef
}
foreach file $inputs {
  emit input [file normalize $file] [file mtime $file]
}
emit unannotated [llength $unannotated] {*}[lrange $unannotated 0 9]

# Check the tile's case analysis at every instance
# Every leaf pin on the tile's own net must carry the value from the top, and a port that nothing
# inside the tile reads needs none.
proc inner_pins {tile port} {
  set pin [get_pins "$tile/$port"]
  set pins {}
  set iterator [[[$pin term] net] pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}
foreach {port value} $tile_cases {
  foreach tile $tiles {
    if {$tile_out eq ""} {
      set values [list [sta::pin_sim_logic_value [get_pins "$tile/$port"]]]
    } else {
      set values [lsort -unique [lmap pin [inner_pins $tile $port] { sta::pin_sim_logic_value $pin }]]
    }
    emit case $tile/$port $value [expr {[llength $values] ? [join $values ,] : "unloaded"}]
  }
}

# Reference registers that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  emit reference {*}[split $key ,]
}

# Mean clock arrival at the registers of the top and of the tiles
if {$tile_out ne ""} {
  dict for {clock pins} [::clock_arrival::latencies] {
    set sums {top 0.0 tile 0.0}
    set counts {top 0 tile 0}
    dict for {pin corners} $pins {
      set place [expr {[regexp {^g_tile\[\d+\]\.u_tile/} [get_full_name $pin]] ? "tile" : "top"}]
      dict for {name latency} $corners {
        dict incr counts $place
        dict set sums $place [expr {[dict get $sums $place] + $latency}]
      }
    }
    foreach place {top tile} {
      if {[dict get $counts $place]} {
        emit mean $clock $place [dict get $counts $place] [ns [expr {[dict get $sums $place] / [dict get $counts $place]}]]
      }
    }
  }
}

# Name the side of the hierarchy that a path starts or ends on
proc place {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name $pin]
  foreach tile $::tiles {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return top
}

proc category {from to} {
  if {"port" in [list $from $to]} {
    return port
  }
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq "top"} {
    return top-to-tile
  }
  if {$to eq "top"} {
    return tile-to-top
  }
  if {$from eq $to} {
    return tile
  }
  return tile-to-tile
}

# Worst slack, worst path and violating endpoints of each check, by category
foreach side {max min} {
  set worst [lindex [sta::find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} {
    error "no constrained $side path"
  }
  set start [get_property $worst startpoint]
  emit worst $side [ns [$worst slack]] [get_full_name $start] [get_full_name [$worst pin]] \
    [category [place $start] [place [$worst pin]]]
  progress "worst $side slack [ns [$worst slack]] ns, [get_full_name $start] to [get_full_name [$worst pin]]"

  set violating {}
  foreach end [sta::find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1] {
    if {[$end slack] >= 0} continue
    set name [get_full_name [$end pin]]
    if {[dict exists $violating $name] && [lindex [dict get $violating $name] 0] <= [$end slack]} continue
    set start [get_property $end startpoint]
    dict set violating $name [list [$end slack] [category [place $start] [place [$end pin]]]]
  }
  foreach group {tile tile-to-tile top-to-tile tile-to-top top port} {
    set count 0
    set least ""
    dict for {name found} $violating {
      lassign $found slack kind
      if {$kind ne $group} continue
      incr count
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
    emit violating $side $group $count [expr {$least eq "" ? "-" : [ns $least]}]
  }
  progress "[dict size $violating] endpoints violate on $side"
}

# Worst paths through the flops' clear arcs, for each pair of clocks
# Where the constraints set sta_preset_clear_arcs_enabled, a reset's assertion is timed from the
# domain's synchronizer through the clear arc of each flop that it clears, in the top and in the
# tiles, to what that flop feeds. Each pair's worst setup and hold path goes to the log as
# report_checks gives it.
set clears [get_pins -quiet -hierarchical */RESET_B]
set cleared [get_pins -quiet -of_objects [get_cells -quiet -of_objects $clears] -filter "direction == output"]
emit clear_pins [llength $clears] [llength $cleared] $sta_preset_clear_arcs_enabled
# The pairs come from each path's own clocks, since OpenSTA finds no path for -from a clock together
# with -through. Each pair keeps its slack and pins, because the next search frees the path ends.
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach side {max min} {
  set worst {}
  if {[llength $clears] && [llength $cleared]} {
    foreach end [sta::find_timing_paths -path_delay $side -through $clears -through $cleared \
        -sort_by_slack -group_path_count 100000000 -endpoint_path_count 1] {
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if {$launch eq "" || $capture eq ""} continue
      set pair [list [get_name $launch] [get_name $capture]]
      set slack [$end slack]
      if {![dict exists $worst $pair] || $slack < [lindex [dict get $worst $pair] 0]} {
        dict set worst $pair [list $slack [get_property $end startpoint] [$end pin]]
      }
    }
  }
  foreach launch $clock_names {
    foreach capture $clock_names {
      if {![dict exists $worst [list $launch $capture]]} {
        emit clear $side $launch $capture untimed - -
        continue
      }
      lassign [dict get $worst [list $launch $capture]] slack start pin
      emit clear $side $launch $capture [ns $slack] [get_full_name $start] [get_full_name $pin]
      puts "\[flat\] worst $side path through clear arcs from $launch to $capture:"
      report_checks -path_delay $side -from $start -through $clears -through $cleared -to $pin \
        -format full_clock_expanded -digits 3
    }
  }
}
progress "paths through [llength $clears] clear arcs timed for each pair of clocks"

# Reach of each reset's assertion
# The constraints take a reset's assertion inside its own domain as a false path, because every flop
# of the domain is cleared before the clock edge that follows the synchronizer's edge. For each
# clock, the latest fall at a RESET_B pin on the paths launched by that clock is set against one
# period plus the earliest clock arrival at any flop of the clock that has a clear.
set earliest {}
foreach pin $clears {
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} continue
  dict for {key seconds} [::clock_arrival::edges [lindex [[lindex $clock_pin 0] vertices] 0] rise min] {
    lassign $key clock
    if {![dict exists $earliest $clock] || $seconds < [dict get $earliest $clock]} {
      dict set earliest $clock $seconds
    }
  }
}
set latest {}
if {[llength $clears]} {
  foreach end [sta::find_timing_paths -unconstrained -path_delay max -fall_to $clears \
      -group_path_count 100000000 -endpoint_path_count 1] {
    set launch [get_property $end startpoint_clock]
    if {$launch eq ""} continue
    set clock [get_name $launch]
    if {![dict exists $latest $clock] || [$end data_arrival_time] > [lindex [dict get $latest $clock] 0]} {
      dict set latest $clock [list [$end data_arrival_time] [get_full_name [$end pin]]]
    }
  }
}
foreach clock $clock_names {
  if {![dict exists $latest $clock] || ![dict exists $earliest $clock]} {
    emit assertion $clock untimed - - - -
    continue
  }
  lassign [dict get $latest $clock] arrival pin
  set period [expr {[get_property [get_clocks $clock] period] * 1e-9}]
  set margin [expr {$period + [dict get $earliest $clock] - $arrival}]
  emit assertion $clock [ns $arrival] [ns [dict get $earliest $clock]] [ns $period] [ns $margin] $pin
  progress "$clock: latest assertion [ns $arrival] ns at $pin, earliest clock arrival [ns [dict get $earliest $clock]] ns, margin [ns $margin] ns"
}

# Worst slack through every tile pin
# Flat, an input's paths are those through the loads on the tile's own net, and an output's those
# through the loads and output ports outside the tile. Clock pins are marked and left out of the comparison.
# Each figure is the slack of the worst path through the pins, as report_checks gives it. The pins'
# own slack is not used, because flat it credits clock reconvergence pessimism removal more than the
# path does on paths between two tiles (hold 0.178 ns more at one lateral input, slow corner).
proc worst_path {pins side} {
  if {![llength $pins]} {
    return none
  }
  set path [lindex [sta::find_timing_paths -path_delay $side -through $pins -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return none
  }
  set slack [$path slack]
  return [expr {abs($slack) > 1e-3 ? "none" : [format %.4f [expr {$slack * 1e9}]]}]
}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    if {$direction ni {input output}} continue
    if {$tile_out eq ""} {
      set clocked [sta::is_clock $pin]
      set through [list $pin]
    } else {
      set inner [inner_pins $tile [lindex [split $name /] end]]
      if {$direction eq "input"} {
        set through $inner
      } else {
        set through {}
        foreach other [sta::net_connected_pins_sorted [get_nets -of_objects $pin]] {
          set load [expr {[$other is_top_level_port] ? "output" : "input"}]
          if {([$other is_leaf] || [$other is_top_level_port]) && [sta::pin_direction $other] eq $load && $other ni $inner} {
            lappend through $other
          }
        }
      }
      set clocked 0
      foreach leaf $through {
        if {[sta::is_clock $leaf]} {
          set clocked 1
        }
      }
    }
    if {$clocked} {
      emit pin $name $direction clock clock
    } else {
      emit pin $name $direction [worst_path $through max] [worst_path $through min]
    }
  }
  progress "worst paths through the pins of $tile"
}
progress "slack at [llength [get_pins [lmap tile $tiles { string cat $tile /* }]]] tile pins written"

emit seconds [expr {[clock seconds] - $started}]
emit end
close $out
file rename -force $result.part $result
progress "results in $result"

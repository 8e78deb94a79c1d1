# Hand-off constraints of one mode and corner

set mode $::env(HANDOFF_SDC_MODE)
set corner $::env(HANDOFF_SDC_CORNER)
# The mode's constraint files, read in turn
set constraints $::env(HANDOFF_SDC_CONSTRAINTS)
set result $::env(HANDOFF_SDC_OUT)
set arrivals $::env(HANDOFF_SDC_ARRIVALS)
set helper /opt/signoff/sdc.tcl
set started [clock seconds]

proc progress {text} {
  puts "\[handoff_sdc\] [expr {[clock seconds] - $::started}] s: $text"
}

# Read the corner's Liberty, the signed-off database and sign-off's extraction
foreach lib $::env(HANDOFF_SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_SDC_ODB)
read_spef $::env(HANDOFF_SDC_SPEF)
set design [[ord::get_db_block] getName]
progress "$design at $corner read"

# Record the clock and reference pin of every port delay that the project's constraints set
namespace eval ::handoff {
  variable applied {}
  variable emitted {}
  variable body {}
  variable clocks {}
  variable references {}
  variable propagated 0
}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    ::handoff::record %s $args
    uplevel 1 [list ::handoff::real_%s {*}$args]
  } $command $command]
}

proc ::handoff::option {arguments name} {
  set at [lsearch -exact $arguments $name]
  if {$at < 0} {
    return ""
  }
  return [lindex $arguments $at+1]
}

proc ::handoff::record {command arguments} {
  set clock [option $arguments -clock]
  if {$clock ne ""} {
    set clock [sta::get_name [sta::get_clock_error clock $clock]]
  }
  set pin [option $arguments -reference_pin]
  if {$pin ne ""} {
    set pin [sta::get_full_name [sta::get_port_pin_error pin $pin]]
  }
  lappend ::handoff::applied [list $command $clock $pin]
}

# Read the project's constraints as sign-off does, on the built clock tree
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $::env(HANDOFF_SDC_ROLE)
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::env($name) [set ::$name]
}
set ::clock_tree_built 1
set here [pwd]
cd $::env(HANDOFF_SDC_ROOT)
foreach file $constraints {
  source $file
}
cd $here
progress "$constraints read, [llength $::handoff::applied] port delays"

# Find the one reference pin of each clock
foreach call $::handoff::applied {
  lassign $call command clock pin
  if {$clock eq ""} {
    error "$constraints sets a $command without -clock, which the hand-off cannot place"
  }
  if {[dict exists $::handoff::references $clock] && [dict get $::handoff::references $clock] ne $pin} {
    error "$constraints gives $clock two reference pins: [dict get $::handoff::references $clock] and $pin"
  }
  dict set ::handoff::references $clock $pin
}

# Write the arrival of every register of each clock, and the mean that the budgets count from
set table [open $arrivals w]
set named {}
dict for {clock pin} $::handoff::references {
  if {$pin eq ""} {
    error "$clock has no reference pin at $corner, so the clock tree was not seen"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "the mean arrival of $clock is not known at $corner"
  }
  set mean [lindex $means 1]
  puts $table "mean\t$clock\t$mean"
  puts $table "reference\t$clock\t$pin"
  set count 0
  dict for {register times} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$register vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set label [sta::get_full_name $register]
    set arrival [lindex [dict get $rising $clock] 1]
    puts $table "pin\t$clock\t$label\t$arrival"
    incr count
    if {$label eq $pin} {
      lappend named [list $clock $pin $arrival $mean]
    }
  }
  progress "$clock: $count registers, mean [format %.4f [expr {$mean * 1e9}]] ns, reference $pin"
}
puts $table "end"
close $table
if {[llength $named] != [dict size $::handoff::references]} {
  error "a reference pin is not among its clock's registers: $::handoff::references"
}

# Words of an SDC command; an object query stands between \x01 marks as its own text
proc ::handoff::word {value} {
  if {[regexp "^\x01(\[^\x01\]*)\x01\$" $value -> text]} {
    return $text
  }
  if {[string first \x01 $value] >= 0} {
    error "an object query inside a list cannot be written as plain SDC: [string map {\x01 {}} $value]"
  }
  return [list $value]
}

proc ::handoff::line {command arguments} {
  join [concat [list $command] [lmap value $arguments { word $value }]] " "
}

proc ::handoff::query {command args} {
  return "\x01\[[line $command $args]\]\x01"
}

proc ::handoff::named {value kind} {
  if {[regexp "^\x01\\\[$kind \\{?(\[^\\s\\{\\}\]+)\\}?\\\]\x01\$" $value -> name]} {
    return $name
  }
  if {[string first \x01 $value] >= 0} {
    error "cannot tell one object from [string map {\x01 {}} $value]"
  }
  return $value
}

proc ::handoff::emit {command args} {
  variable body
  switch -- $command {
    create_clock - create_generated_clock {
      set name [option $args -name]
      if {$name eq ""} {
        error "$command without -name"
      }
      if {[string index [lindex $args end] 0] eq "\x01"} {
        lappend ::handoff::clocks $name
      }
    }
    set_input_delay - set_output_delay {
      set clock [named [option $args -clock] get_clocks]
      set pin [named [option $args -reference_pin] get_pins]
      lappend ::handoff::emitted [list $command $clock $pin]
    }
  }
  lappend body [line $command $args]
  return ""
}

# The clock tree is built, so every clock propagates, as the helper makes it before it measures
proc ::handoff::at_mean_arrival {clock} {
  variable propagated
  if {!$propagated} {
    emit set_propagated_clock [query get_clocks $::handoff::clocks]
    set propagated 1
  }
  if {![dict exists $::handoff::references $clock]} {
    error "at_mean_arrival $clock sets no port delay in the project's constraints"
  }
  return [list -clock $clock -reference_pin [query get_pins [dict get $::handoff::references $clock]]]
}

# Drop the reasons given above a condition, since the plain commands hold no condition, but keep
# the group's label
proc ::handoff::unexplained {} {
  variable body
  set end [llength $body]
  set start $end
  while {$start > 0 && [string index [lindex $body $start-1] 0] eq "#"} {
    incr start -1
  }
  if {$start < $end && ($start == 0 || [lindex $body $start-1] eq "")} {
    incr start
  }
  set body [lrange $body 0 $start-1]
}

proc ::handoff::helper {path} {
  if {[file normalize $path] ne [file normalize $::helper]} {
    error "$path is not the sign-off helper, and the hand-off constraints read no other file"
  }
  return ""
}

proc ::handoff::refuse {command args} {
  error "$command is not an SDC command, so the hand-off constraints cannot carry it"
}

# Run the project's constraints again in a safe interpreter whose SDC commands write plain SDC
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group
}
set sdc_queries {
  all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks
  get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
}
set reader [interp create -safe]
foreach command $sdc_commands {
  interp alias $reader $command {} ::handoff::emit $command
}
foreach command $sdc_queries {
  interp alias $reader $command {} ::handoff::query $command
}
interp alias $reader source {} ::handoff::helper
interp alias $reader at_mean_arrival {} ::handoff::at_mean_arrival
interp alias $reader unknown {} ::handoff::refuse
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  $reader eval [list set ::$name [set ::$name]]
}

# Keep the project's comments, and take the first one of the first file as the title
# OpenSTA's switch for timing through preset and clear arcs is a variable, not an SDC command: the
# plain constraints carry its line as it stands, since the chip's timer must set it too.
set title ""
foreach file $constraints {
  set handle [open [file join $::env(HANDOFF_SDC_ROOT) $file]]
  set text [read $handle]
  close $handle
  set chunk ""
  set number 0
  foreach source_line [split $text \n] {
    incr number
    append chunk $source_line \n
    if {![info complete $chunk]} continue
    set trimmed [string trim $chunk]
    set chunk ""
    if {$trimmed eq ""} {
      lappend ::handoff::body ""
    } elseif {[string index $trimmed 0] eq "#"} {
      if {$title eq ""} {
        set title [string trim [string range $trimmed 1 end]]
      } else {
        lappend ::handoff::body $trimmed
      }
    } elseif {[regexp {^set\s+sta_preset_clear_arcs_enabled\s+[01]$} $trimmed]} {
      lappend ::handoff::body $trimmed
    } else {
      if {[regexp {^(if|for|foreach|while|switch)\s} $trimmed]} {
        ::handoff::unexplained
      }
      if {[catch { $reader eval $trimmed } message]} {
        error "$file:$number: $message"
      }
    }
  }
  lappend ::handoff::body ""
}
interp delete $reader

# The plain commands must set the same port delays as the project's constraints did
if {$::handoff::emitted ne $::handoff::applied} {
  set count [llength $::handoff::applied]
  for {set at 0} {$at < $count} {incr at} {
    if {[lindex $::handoff::emitted $at] ne [lindex $::handoff::applied $at]} break
  }
  error "port delay [expr {$at + 1}] differs from the timer's: [lindex $::handoff::emitted $at] against [lindex $::handoff::applied $at]"
}

# Each reference pin must name its one register in this database
foreach item $named {
  lassign $item clock pin
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1 || [get_full_name $found] ne $pin} {
    error "get_pins {$pin} finds [llength $found] pins"
  }
}

# Units of the timer, which read them from the kit's Liberty
set units {}
foreach {quantity scale suffix} {time 1e-9 ns capacitance 1e-12 pF} {
  if {abs([sta::unit_scale $quantity] / $scale - 1) > 1e-6} {
    error "the $quantity unit is [sta::unit_scale $quantity], and the hand-off constraints are written in $suffix"
  }
  lappend units -$quantity $suffix
}

proc comment {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 100} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
  return $lines
}

# Write the header and the plain commands, one blank line between groups
set header [list "# $title, $corner"]
lappend header {*}[comment "Generated by scripts/handoff_sdc.tcl from [join $constraints { and }], as sign-off read\
  [expr {[llength $constraints] > 1 ? {them} : {it}}],\
  on the signed-off database $::env(HANDOFF_SDC_ODB_LABEL) with the extraction $::env(HANDOFF_SDC_SPEF_LABEL)\
  and the Liberty of $corner ([join $::env(HANDOFF_SDC_LIB_LABELS) {, }])."]
lappend header {*}[comment "The port budgets count from the register clock pins nearest the mean clock arrival\
  at $corner, so this file holds for $corner only. Each corner has its own."]
lappend header "#" "# Reference pins at $corner"
foreach item $named {
  lassign $item clock pin arrival mean
  lappend header [format "#   %-8s %s at %.4f ns, %+.3f ps from the mean of %.4f ns" \
    $clock $pin [expr {$arrival * 1e9}] [expr {($arrival - $mean) * 1e12}] [expr {$mean * 1e9}]]
}
lappend header "" "# Units of the kit's Liberty" [::handoff::line set_units $units] ""
set lines $header
foreach text $::handoff::body {
  if {$text eq "" && [lindex $lines end] eq ""} continue
  lappend lines $text
}
while {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set handle [open $result w]
puts $handle [join $lines \n]
close $handle
progress "[file tail $result]: [llength $::handoff::body] lines, [llength $::handoff::emitted] port delays"
puts "Hand-off SDC: done"

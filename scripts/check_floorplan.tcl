# Floorplan and scan check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set rules {}
source $::env(CHECK_RULES)

# Damage the loaded copy for a test case
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "Case: [file tail $::env(CHECK_DAMAGE)] changes the loaded design"
  source $::env(CHECK_DAMAGE)
}

set failures 0
proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global micron
  return [format %.2f [expr {$value / double($micron)}]]
}

# Bus patterns such as coef_in[*] match literally but for the star
proc port_match {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set width [expr {[$die dx]}]
set height [expr {[$die dy]}]
if {[dict get $rules square]} {
  report outline [expr {$width == $height}] "die [um $width] x [um $height] um"
}
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set least [tcl::mathfunc::min {*}$margins]
report "core margin" [expr {[um $least] >= [dict get $rules core_margin_um]}] \
  "least margin [um $least] um, at least [dict get $rules core_margin_um] um"

# Utilization: every cell but fill, over the core
# With the basis "free", only the cells outside macros count, over the core less the macros
# and the named keep-outs, so that a level built around large macros is judged on its own cells.
proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set free_basis [expr {[dict exists $rules utilization_basis] && [dict get $rules utilization_basis] eq "free"}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {$free_basis && [$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [box_overlap $core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set basis_area $core_area
set basis "core"
if {$free_basis} {
  set keepout_area 0.0
  if {[dict exists $rules keepouts]} {
    dict for {region coordinates} [dict get $rules keepouts] {
      set keepout_area [expr {$keepout_area + [box_overlap $core_box [lmap value $coordinates {expr {round($value * $micron)}}]]}]
    }
  }
  set basis_area [expr {$core_area - $macro_area - $keepout_area}]
  set basis "core less [format %.0f [expr {$macro_area / $micron / $micron}]] um2 of macros and [format %.0f [expr {$keepout_area / $micron / $micron}]] um2 of keep-outs"
  if {$basis_area <= 0} {
    report utilization 0 "no free core area left ($basis)"
    set basis_area 1.0
  }
}
set utilization [expr {100.0 * $cell_area / $basis_area}]
set minimum [expr {[dict exists $rules utilization_min_pct] ? [dict get $rules utilization_min_pct] : 0.0}]
report utilization [expr {$utilization >= $minimum && $utilization <= [dict get $rules utilization_max_pct]}] \
  "[format %.2f $utilization]% of [format %.0f [expr {$basis_area / $micron / $micron}]] um2 ($basis), [format %.1f $minimum]% to [dict get $rules utilization_max_pct]%"

# Notch proportions: a named keep-out in the die's north-west corner, a given share of the die's
# width and height, each side within one site or one row
if {[dict exists $rules notch]} {
  set notch_rule [dict get $rules notch]
  set region [dict get $notch_rule region]
  lassign [lmap value [dict get $rules keepouts $region] {expr {round($value * $micron)}}] x0 y0 x1 y1
  set want_width [expr {[dict get $notch_rule width_fraction] * $width}]
  set want_height [expr {[dict get $notch_rule height_fraction] * $height}]
  set site_step [expr {round([dict get $notch_rule site_um] * $micron)}]
  set row_step [expr {round([dict get $notch_rule row_um] * $micron)}]
  set cornered [expr {$x0 == [$die xMin] && $y1 == [$die yMax]}]
  set wide [expr {abs(($x1 - $x0) - $want_width) <= $site_step}]
  set high [expr {abs(($y1 - $y0) - $want_height) <= $row_step}]
  report "notch proportions" [expr {$cornered && $wide && $high}] \
    "$region [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um at ([um $x0], [um $y1]), die [um $width] x [um $height] um, [dict get $notch_rule width_fraction] of the width and [format %.4f [dict get $notch_rule height_fraction]] of the height, in the north-west corner"
}

# Keep-outs: cells inside the core and clear of every macro's halo
set halo [expr {round([dict get $rules macro_halo_um] * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside 0
set crowding 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr crowding
    }
  }
}
report "keep-out core" [expr {$outside == 0}] "$outside cells outside the core"
report "keep-out halo" [expr {$crowding == 0}] \
  "$crowding cells within [dict get $rules macro_halo_um] um of [llength $macros] macros"

# Named keep-out regions: no cell, signal wire or supply strap inside
if {[dict exists $rules keepouts]} {
  dict for {region coordinates} [dict get $rules keepouts] {
    lassign [lmap value $coordinates {expr {round($value * $micron)}}] x0 y0 x1 y1
    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr inside
      }
    }
    set shapes 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
            incr shapes
          }
        }
      }
    }
    report "keep-out $region" [expr {$inside == 0 && $shapes == 0}] \
      "$inside cells and $shapes supply shapes in [lmap value $coordinates {format %.1f $value}] um"
  }
}

# Macro orientation
set turned 0
foreach macro $macros {
  set allowed {}
  foreach {pattern orientations} [dict get $rules macro_orientations] {
    if {[string match $pattern [[$macro getMaster] getName]]} {
      set allowed $orientations
    }
  }
  if {[$macro getOrient] ni $allowed} {
    puts "  [$macro getName] is [$macro getOrient], allowed: $allowed"
    incr turned
  }
}
report "macro orientation" [expr {$turned == 0}] "$turned of [llength $macros] macros turned"

# Channels between abutted macros of one master, west to east
if {[dict exists $rules macro_channels]} {
  foreach {master_name limit} [dict get $rules macro_channels] {
    set boxes {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq $master_name} {
        set box [$macro getBBox]
        lappend boxes [list [$box xMin] [$box xMax]]
      }
    }
    set boxes [lsort -integer -index 0 $boxes]
    set widest 0
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set widest [expr {max($widest, [lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1])}]
    }
    report "macro channels $master_name" [expr {[llength $boxes] > 1 && [um $widest] <= $limit}] \
      "widest channel [um $widest] um between [llength $boxes] macros, at most $limit um"
  }
}

# Pin sides and layers
set misplaced 0
set unmatched 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {![llength $box]} {
    puts "  $name has no pin"
    incr misplaced
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  set side ""
  if {$y1 == [$die yMax]} {
    set side north
  } elseif {$y0 == [$die yMin]} {
    set side south
  } elseif {$x0 == [$die xMin]} {
    set side west
  } elseif {$x1 == [$die xMax]} {
    set side east
  }
  set found 0
  foreach {patterns wanted layers} [dict get $rules pins] {
    foreach pattern $patterns {
      if {[port_match $pattern $name]} {
        set found 1
        if {$side ne $wanted || $layer ni $layers} {
          puts "  $name is on the [expr {$side eq {} ? {inside} : $side}] edge in $layer, expected $wanted in $layers"
          incr misplaced
        }
      }
    }
  }
  if {!$found} {
    puts "  $name has no rule"
    incr unmatched
  }
}
report "pin sides" [expr {$misplaced == 0}] "$misplaced of $signal_pins pins off their edge or layer"
report "pin rules" [expr {$unmatched == 0}] "$unmatched pins without a rule"

# West and east partners at the same height
set apart 0
set pairs 0
foreach pair [dict get $rules pairs] {
  lassign $pair west_bus east_bus
  foreach bterm [$block getBTerms] {
    if {![regexp "^${west_bus}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit]} {
      continue
    }
    set partner [$block findBTerm "${east_bus}\[$bit\]"]
    incr pairs
    if {$partner eq "NULL"} {
      puts "  ${west_bus}\[$bit\] has no partner"
      incr apart
      continue
    }
    lassign [pin_box $bterm] x0 west_low x1 west_high
    lassign [pin_box $partner] x0 east_low x1 east_high
    if {$west_low != $east_low || $west_high != $east_high} {
      puts "  ${west_bus}\[$bit\] at y [um $west_low], ${east_bus}\[$bit\] at y [um $east_low]"
      incr apart
    }
  }
}
report "pin pairs" [expr {$apart == 0 && $pairs > 0}] "$apart of $pairs west and east pairs at different heights"

# Check each pin window
# Every pin of the group lies within the heights, in the bit order of its names, on the layers in
# turn from the bottom, and at least the layer pitch above the last pin of its layer.
if {[dict exists $rules pin_windows]} {
  foreach window [dict get $rules pin_windows] {
    lassign $window patterns edge bottom top layers pitch
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[port_match $pattern $name]} {
          set box [pin_box $bterm]
          if {[llength $box]} {
            lappend found [list $name {*}$box]
          } else {
            lappend found [list $name 0 0 0 0 none]
          }
          break
        }
      }
    }
    set outside 0
    set wrong_layer 0
    set close 0
    set by_height [lsort -integer -index 2 $found]
    set names [lmap pin $found {lindex $pin 0}]
    set in_order [expr {[lmap pin $by_height {lindex $pin 0}] eq [lsort -dictionary $names]}]
    set low [expr {round($bottom * $micron)}]
    set high [expr {round($top * $micron)}]
    set least_pitch ""
    set last [dict create]
    set k 0
    foreach pin $by_height {
      lassign $pin name x0 y0 x1 y1 layer
      if {$y0 < $low || $y1 > $high} {
        puts "  $name at y [um $y0] to [um $y1] is outside [format %.2f $bottom] to [format %.2f $top] um"
        incr outside
      }
      set wanted [lindex $layers [expr {$k % [llength $layers]}]]
      if {$layer ne $wanted} {
        puts "  $name, pin $k from the bottom, is in $layer, planned $wanted"
        incr wrong_layer
      }
      if {[dict exists $last $layer]} {
        set step [expr {$y0 - [dict get $last $layer]}]
        if {$least_pitch eq "" || $step < $least_pitch} {
          set least_pitch $step
        }
        if {$step < round($pitch * $micron)} {
          puts "  $name is [um $step] um above the last $layer pin, under the pitch of $pitch um"
          incr close
        }
      }
      dict set last $layer $y0
      incr k
    }
    set ok [expr {[llength $found] > 0 && $outside == 0 && $wrong_layer == 0 && $close == 0 && $in_order}]
    report "pin window $edge" $ok \
      "[llength $found] pins, $outside outside [format %.2f $bottom] to [format %.2f $top] um, $wrong_layer off the planned [join $layers /] turn, $close under $pitch um on a layer (least [expr {$least_pitch eq {} ? {none} : [um $least_pitch]}] um), [expr {$in_order ? {in bit order} : {out of bit order}}]"
  }
}

# Routing layers: the flow's setting, and every signal pin at or below it
set top_layer [dict get $rules max_routing_layer]
report "routing setting" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $top_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {[llength $box] && [[$tech findLayer [lindex $box 4]] getRoutingLevel] > $top_level} {
    incr high
  }
}

# Decode each routed net's paths and vias to find its highest layer
set decoder [odb::dbWireDecoder]
set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer NULL
    if {$opcode in $paths} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
report "routing layers" [expr {$high == 0 && $high_wires == 0}] \
  "$high signal pins and $high_wires signal nets above $top_layer"

# Supply pins on the grid's pin layer
set supply_layer [dict get $rules supply_pin_layer]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set on_layer 0
  set elsewhere 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          incr on_layer
        } else {
          incr elsewhere
        }
      }
    }
  }
  report "supply pins [$net getName]" [expr {$on_layer > 0 && $elsewhere == 0}] \
    "$on_layer pin shapes on $supply_layer, $elsewhere elsewhere"
}

# Every flop a scan flop
set scan_masters [dict get $rules scan_flops]
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getName] in [dict get $rules not_flops]} {
    continue
  }
  set scan 0
  foreach pattern $scan_masters {
    if {[string match $pattern [$master getName]]} {
      set scan 1
    }
  }
  if {$scan} {
    dict set flops [$inst getName] none
  } else {
    puts "  [$inst getName] is a [$master getName]"
    incr plain
  }
}
report "scan flops" [expr {$plain == 0 && [dict size $flops] > 0}] \
  "[dict size $flops] scan flops, $plain flops without scan"

# Loads of a net, seen through buffers
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
          [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Clock port that reaches a flop, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return [$driver getName]
    }
    set iterm $next
  }
  return none
}

# Chains from scan_in[i] to scan_out[i], through SCD and Q, and through any hardened block
# that takes the chain on its own scan_in[k] and returns it on scan_out[k]
set lengths {}
set crossings {}
set broken 0
for {set chain 0} {$chain < [dict get $rules chains]} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set finish [$block findBTerm "scan_out\[$chain\]"]
  if {$start eq "NULL" || $finish eq "NULL"} {
    puts "  chain $chain has no scan_in or scan_out port"
    incr broken
    continue
  }
  set net [$start getNet]
  set length 0
  set blocks 0
  set roots {}
  set ended 0
  while {$length + $blocks <= [dict size $flops] + [llength $macros]} {
    set next {}
    set reached_end 0
    foreach load [loads_through_buffers $net] {
      if {$load eq $finish} {
        set reached_end 1
      } elseif {[string match *ITerm* $load]} {
        set pin [[$load getMTerm] getName]
        if {$pin eq "SCD" || ([[[$load getInst] getMaster] isBlock] && [string match {scan_in\[*\]} $pin])} {
          lappend next $load
        }
      }
    }
    if {$reached_end && ![llength $next]} {
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      puts "  chain $chain forks or stops after $length flops ([llength $next] scan inputs next)"
      break
    }
    set load [lindex $next 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      set exit [$inst findITerm [string map {scan_in scan_out} [[$load getMTerm] getName]]]
      if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
        puts "  chain $chain enters [$inst getName] and does not leave it"
        break
      }
      incr blocks
      set net [$exit getNet]
      continue
    }
    set name [$inst getName]
    if {![dict exists $flops $name] || [dict get $flops $name] ne "none"} {
      puts "  chain $chain reaches $name twice or outside the scan flops"
      break
    }
    dict set flops $name $chain
    dict set roots [clock_root [$inst findITerm CLK]] 1
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} {
    incr broken
  } elseif {[dict size $roots] > 1} {
    puts "  chain $chain mixes clocks: [dict keys $roots]"
    incr broken
  }
  lappend lengths $length
  lappend crossings $blocks
}
set orphans 0
dict for {name chain} $flops {
  if {$chain eq "none"} {
    incr orphans
  }
}
report "scan chains" [expr {$broken == 0}] \
  "[llength $lengths] chains traced, own flops $lengths, blocks crossed $crossings"
report "scan coverage" [expr {$orphans == 0}] "$orphans scan flops on no chain"
# Balance only the chains of one clock, which a rule can narrow
set balanced $lengths
if {[dict exists $rules balanced_chains]} {
  set balanced [lrange $lengths 0 [expr {[dict get $rules balanced_chains] - 1}]]
}
if {[llength $balanced]} {
  set spread [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
  report "scan balance" [expr {$spread <= [dict get $rules chain_spread]}] \
    "[llength $balanced] chains differ by $spread, at most [dict get $rules chain_spread]"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"

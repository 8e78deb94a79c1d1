# Tile power grid

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal4 straps run midway between north pins, which share the layer
set strap_width 1.84
set strap_pitch 99.84
set north_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "Metal4"} {
        lappend north_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      }
    }
  }
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]

proc strap_gap {offset pitch left right width pins} {
  set gap 1e9
  for {set x [expr {$left + $offset}]} {$x < $right} {set x [expr {$x + $pitch / 2.0}]} {
    foreach pin $pins {
      set gap [expr {min($gap, abs($pin - $x) - $width / 2.0 - 0.1)}]
    }
  }
  return $gap
}

# Put the first strap 5.5 pin pitches from the core's west edge, and check every strap's gap
set strap_offset 21.12
set strap_gap [strap_gap $strap_offset $strap_pitch $core_left $core_right $strap_width $north_pins]
if {$strap_gap < 0.6} {
  utl::error FLW 902 "A Metal4 strap passes [format %.2f $strap_gap] um from a north pin"
}
puts "Grid: Metal4 straps every [expr {$strap_pitch / 2.0}] um, at least [format %.2f $strap_gap] um from [llength $north_pins] north pins"

# Metal1 rails, sparse Metal4 straps, Metal5 straps as the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid tile -layer Metal5 -width 2.2 -pitch 50.4 -offset 12.6 -spacing [expr {25.2 - 2.2}]
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}

# xtc_top antenna diodes at the tiles

source $::env(DESIGN_DIR)/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [expr {round(12.0 * $dbu)}]

proc xtc_is_tile {inst} {
  return [expr {[[$inst getMaster] getName] eq "xtc_tile"}]
}

# Tell whether one of the top's cells or a port drives a net
proc xtc_top_driven {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && ![xtc_is_tile [$pin getInst]]} {
      return 1
    }
  }
  return 0
}

# Add a diode on a net at a point, which detailed placement then legalizes
proc xtc_add_diode {block diode net name x y} {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Put a diode beside each tile input that the top drives, and beside each gate that a tile drives
# The tile's abstract carries no antenna values, so check_antennas passes nets across its edge that
# break the rule in the GDS. A tile input driven by the next tile has that tile's driver on the
# same wire, so it needs none. The clock pins stay as the tree left them.
set inputs 0
set gates 0
foreach tile [xtc_macros xtc_tile] {
  set box [$tile getBBox]
  foreach pin [$tile getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [string map {\\ {} [ _ ] _ . _} "[$tile getName]_[[$pin getMTerm] getName]"]
    lassign [$pin getAvgXY] found x y
    if {[$pin isInputSignal]} {
      if {![xtc_top_driven $net]} {
        continue
      }
      # Step out of the tile across the edge that holds the pin
      if {$x <= [$box xMin]} {
        set x [expr {[$box xMin] - $clearance}]
      } elseif {$x >= [$box xMax]} {
        set x [expr {[$box xMax] + $clearance}]
      } else {
        set y [expr {[$box yMax] + $clearance}]
      }
      xtc_add_diode $block $diode $net antenna_$name $x $y
      incr inputs
      continue
    }
    set load 0
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[$sink isInputSignal] && ![xtc_is_tile $inst]} {
        lassign [$inst getLocation] x y
        xtc_add_diode $block $diode $net antenna_${name}_$load $x $y
        incr load
        incr gates
      }
    }
  }
}
puts "xtc_top: $inputs diodes at tile inputs, $gates beside gates that the tiles drive"

# Legalize the diodes and put them on the supplies
detailed_placement
global_connect

# xtc_top macro placement

source $::env(DESIGN_DIR)/geometry.tcl
set plan [xtc_plan]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Place each macro of one master on its slot, unrotated
proc xtc_place_macros {master_name slots dbu} {
  set insts [xtc_macros $master_name]
  if {[llength $insts] != [llength $slots]} {
    utl::error FLW 921 "Found [llength $insts] instances of $master_name for [llength $slots] slots."
  }
  foreach inst $insts {
    set index [xtc_instance_index [$inst getName]]
    lassign [lindex $slots $index] x y
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "xtc_top: [$inst getName] at ($x, $y) um"
  }
}

# Tiles along the south edge, west to east
xtc_place_macros xtc_tile [dict get $plan tiles] $dbu

# SRAM t north of tile t, pins facing the band
xtc_place_macros RM_IHPSG13_1P_512x64_c2_bm_bist [dict get $plan srams] $dbu

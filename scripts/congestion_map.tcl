# Global-route congestion of the top, as OpenROAD's routing congestion heat map gives it
# (the larger of the horizontal and vertical usage over capacity of each gcell, in %), and the
# plan's regions to judge it by
#
# Needs the GUI module, offscreen: QT_QPA_PLATFORM=offscreen openroad -gui
# MAP_ODB: a database after the tree; MAP_CSV: the map; MAP_REGIONS: the regions file

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(MAP_ODB)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
gui::dump_heatmap Routing $::env(MAP_CSV)
puts "Congestion map: $::env(MAP_CSV)"

# Regions of the plan, and the macros, for the picture and the figures
source $::env(DESIGN_DIR)/geometry.tcl
set plan [xtc_plan]
lassign [dict get $plan core] core_x core_y
lassign [dict get $plan tiles] tile0
lassign [dict get $plan band] band_left band_bottom band_right band_top
lassign [dict get $plan notch] notch_left notch_bottom
set regions [open $::env(MAP_REGIONS) w]
puts $regions "die [dict get $plan die]"
puts $regions "notch [dict get $plan notch]"
puts $regions "band [dict get $plan band]"
foreach name {column channel} {
  if {[dict exists $plan $name]} {
    puts $regions "$name [dict get $plan $name]"
  }
}
# The west strip: the core's west edge to tile 0, from the pins' lowest reach to the notch
puts $regions "west_strip $core_x [expr {$band_top - 340.0}] [lindex $tile0 0] $notch_bottom"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $regions "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
close $regions
exit

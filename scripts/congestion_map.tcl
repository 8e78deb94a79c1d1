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
# The west and east strips: the core's edge to tile 0 or from tile 5, from release 1.1's lowest
# pixel pin (340 um under the band's top) to the notch's lower edge, so that both releases are
# judged on the same gcells. The band's ends: its first and last 200 um, where the pixel pins'
# wires enter it.
lassign [dict get $plan core] core_x core_y core_right
lassign [dict get $plan tile_size] tile_width
set tile5_right [expr {[lindex [dict get $plan tiles] 5 0] + $tile_width}]
set strip_low [expr {$band_top - 340.0}]
puts $regions "west_strip $core_x $strip_low [lindex $tile0 0] $notch_bottom"
puts $regions "east_strip $tile5_right $strip_low $core_right $notch_bottom"
puts $regions "band_west_end $core_x $band_bottom [expr {$core_x + 200.0}] $band_top"
puts $regions "band_east_end [expr {$core_right - 200.0}] $band_bottom $core_right $band_top"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $regions "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
close $regions
exit

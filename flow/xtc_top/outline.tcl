# xtc_top outline

# Derive the die from the loaded tile and SRAM abstracts, so that it follows the tile's size.
source $::env(DESIGN_DIR)/geometry.tcl
set plan [xtc_plan]
set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]

puts "xtc_top: tile [dict get $plan tile_size] um"
puts "xtc_top: die [dict get $plan die] um"
puts "xtc_top: core [dict get $plan core] um"
puts "xtc_top: band [dict get $plan band] um"
puts "xtc_top: notch [dict get $plan notch] um"

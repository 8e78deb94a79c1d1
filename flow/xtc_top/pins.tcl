# xtc_top pins

source $::env(DESIGN_DIR)/geometry.tcl
set plan [xtc_plan]
lassign [dict get $plan die] die_left die_bottom die_right die_top
lassign [dict get $plan band] band_left band_bottom band_right band_top
lassign [dict get $plan notch] notch_left notch_bottom notch_right notch_top
lassign [dict get $plan sram_size] sram_width sram_height

# Sort the ports into their edges by name
set groups [dict create west {} east {} config {} core {}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    pix_in_* - scan_in* { dict lappend groups west $name }
    pix_out_* - scan_out* { dict lappend groups east $name }
    axi_* - cfg_clk - cfg_rst_n { dict lappend groups config $name }
    clk - rst_n - scan_en - scan_mode { dict lappend groups core $name }
    default { utl::error FLW 911 "Port $name has no edge in the pin plan." }
  }
}

# Spread pins along one edge, centred in the range, at a step of whole tracks
proc xtc_place_edge {names edge layer from to step} {
  set names [lsort -dictionary $names]
  set count [llength $names]
  if {$count * $step > $to - $from} {
    utl::error FLW 912 "[llength $names] pins do not fit on the $edge edge between $from and $to um."
  }
  set position [xtc_snap [expr {$from + (($to - $from) - ($count - 1) * $step) / 2.0}] $step]
  foreach name $names {
    switch -- $edge {
      west { set location [list 0 $position]; set size {0.8 0.24} }
      east { set location [list $::xtc_die_right $position]; set size {0.8 0.24} }
      north { set location [list $position $::xtc_die_top]; set size {0.24 0.8} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
set ::xtc_die_right $die_right
set ::xtc_die_top $die_top

# Pixel input on the west edge and output on the east edge, every pin beside the band so that
# its wire runs straight into the band (specification, Floorplan, "Pixel pins"). The band's
# edges come from the plan: the tile row's top and the SRAM row's bottom.
proc xtc_place_pixel_edge {names edge bottom top} {
  set names [lsort -dictionary $names]
  set x [expr {$edge eq "west" ? 0 : $::xtc_die_right}]
  foreach name $names pin [xtc_pixel_pins [llength $names] $bottom $top] {
    lassign $pin y layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $::xtc_pixel_pin_length $::xtc_pixel_pin_width] -force_to_die_boundary
  }
}
xtc_place_pixel_edge [dict get $groups west] west $band_bottom $band_top
xtc_place_pixel_edge [dict get $groups east] east $band_bottom $band_top

# AXI4-Lite on the north edge over row B east of SRAM 0, where the configuration block and the
# coefficient loader sit
lassign [dict get $plan config] config_left
xtc_place_edge [dict get $groups config] north Metal4 [expr {$config_left + 20.0}] [expr {$config_left + 320.0}] 1.92

# Core clock, reset and test controls over the middle of the array, down the gap between
# SRAMs 2 and 3
set srams [dict get $plan srams]
set middle [expr {([lindex $srams 2 0] + $sram_width + [lindex $srams 3 0]) / 2.0}]
xtc_place_edge [dict get $groups core] north Metal4 [expr {$middle - 20.0}] [expr {$middle + 20.0}] 9.6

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

# Pixel input on the west edge, beside the sequencer below the notch
set top_of_sram [expr {$band_top + $sram_height}]
xtc_place_edge [dict get $groups west] west Metal3 $band_bottom $top_of_sram 1.68

# Pixel output on the east edge, beside the output assembly
xtc_place_edge [dict get $groups east] east Metal3 $band_bottom $top_of_sram 1.68

# AXI4-Lite over the first SRAM gap east of the notch, where the configuration block sits
set srams [dict get $plan srams]
for {set k 0} {$k < 5} {incr k} {
  set gap_centre [expr {([lindex $srams $k 0] + $sram_width + [lindex $srams [expr {$k + 1}] 0]) / 2.0}]
  if {$gap_centre - 150.0 > $notch_right} {
    break
  }
}
xtc_place_edge [dict get $groups config] north Metal4 [expr {$gap_centre - 150.0}] [expr {$gap_centre + 150.0}] 1.92

# Core clock, reset and test controls over the middle of the array
set middle [expr {([lindex $srams 2 0] + $sram_width + [lindex $srams 3 0]) / 2.0}]
xtc_place_edge [dict get $groups core] north Metal4 [expr {$middle - 20.0}] [expr {$middle + 20.0}] 9.6

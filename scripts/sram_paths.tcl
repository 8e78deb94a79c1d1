# Slack of each SRAM's address and enables, write data and read data, and the tile clock pins'
# arrival, on one database of the top
#
# SRAM_ODB: the database; SRAM_PARASITICS: placement, global_routing or a folder with one SPEF a
# corner (slow_*.spef, fast_*.spef), such as sign-off's parasitics folder

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SRAM_ODB)
read_sdc $::env(XTC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set parasitics $::env(SRAM_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {[file isdirectory $parasitics]} {
  # Sign-off's extraction, one SPEF a corner
  foreach corner {slow fast} {
    set spef [glob -nocomplain $parasitics/${corner}_*.spef]
    if {[llength $spef] != 1} {
      utl::error FLW 971 "Expected one ${corner} SPEF in $parasitics, found [llength $spef]."
    }
    read_spef -corner $corner [lindex $spef 0]
  }
} else {
  utl::error FLW 972 "SRAM_PARASITICS is $parasitics: placement, global_routing or a folder of SPEF files."
}
set propagated [expr {[info exists ::env(SRAM_PROPAGATED)] && $::env(SRAM_PROPAGATED)}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

proc worst {kind corner pins direction} {
  if {![llength $pins]} {
    return "none"
  }
  if {$direction eq "to"} {
    set paths [find_timing_paths -to $pins -path_delay $kind -corner $corner -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $pins -path_delay $kind -corner $corner -group_path_count 1]
  }
  if {![llength $paths]} {
    return "unconstrained"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts "SRAM paths on [file tail $::env(SRAM_ODB)], $parasitics parasitics, [expr {$propagated ? {propagated} : {ideal}}] clocks"
puts [format "%-38s %12s %12s %12s %12s %12s %12s" sram addr_setup addr_hold din_setup din_hold dout_setup dout_hold]
foreach cell [lsort -dictionary [lmap c [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {get_full_name $c}]] {
  set control [get_pins -quiet [list $cell/A_ADDR* $cell/A_MEN $cell/A_WEN $cell/A_REN]]
  set din [get_pins -quiet $cell/A_DIN*]
  set dout [get_pins -quiet $cell/A_DOUT*]
  puts [format "%-38s %12s %12s %12s %12s %12s %12s" $cell \
    [worst max slow $control to] [worst min fast $control to] \
    [worst max slow $din to] [worst min fast $din to] \
    [worst max slow $dout from] [worst min fast $dout from]]
}

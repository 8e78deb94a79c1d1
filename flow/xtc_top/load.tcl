# xtc_top stage setup

# Platform layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Match the estimates to the extracted top
# The top's buses run side by side along the band on Metal5, and extraction of the first routed
# top gave 0.21 fF/um there against the platform's 0.086, so repair at global route left 29 nets
# over their capacitance limit. The values below are a least-squares fit over its 1,498 nets
# longer than 300 um, with capacitance at the slow corner (1.12 times nominal). The platform's
# clock wire estimate put the tile clock pins 0.4 ns later than extraction did.
set_layer_rc -layer Metal2 -resistance 4.8e-4 -capacitance 1.2e-4
set_layer_rc -layer Metal3 -resistance 4.2e-4 -capacitance 1.83e-4
set_layer_rc -layer Metal4 -resistance 4.6e-4 -capacitance 1.33e-4
set_layer_rc -layer Metal5 -resistance 4.9e-4 -capacitance 2.37e-4
set_wire_rc -signal -resistance 4.7e-4 -capacitance 2.0e-4
set_wire_rc -clock -resistance 4.0e-4 -capacitance 1.6e-4

# Restore the derates and cases that write_sdc drops
# OpenSTA's write_sdc leaves out set_timing_derate and set_case_analysis, so the SDC that each
# stage hands on has no OCV and no test-control cases. Take those lines again from the committed
# SDC, which stays the only place where they are written.
set sdc_file [open $::env(XTC_SDC_FILE)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*(set_timing_derate|set_case_analysis)\s} $line]} {
    eval $line
  }
}
close $sdc_file

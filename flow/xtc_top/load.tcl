# xtc_top stage setup

# Platform layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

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

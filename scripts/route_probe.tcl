# The router's first passes on a global-routed top, each pass's violations written out, to see
# where the violations left after a pass lie
#
# Reads 5_1_grt.odb of the base flow; PROBE_DRC: the report's stem (one file per pass,
# STEM-N.rpt); PROBE_ITERS: the passes to run

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(PROBE_DRC) -droute_end_iter $::env(PROBE_ITERS) -verbose 1 \
  -drc_report_iter_step 1
puts "Route probe: $::env(PROBE_ITERS) passes, reports $::env(PROBE_DRC)-N.rpt"

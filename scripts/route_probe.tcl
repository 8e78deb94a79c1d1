# Route probe

# Load the global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE
set_propagated_clock [all_clocks]

# Route the first passes and write each pass's violations
detailed_route -output_drc $::env(PROBE_DRC) -droute_end_iter $::env(PROBE_ITERS) -verbose 1 \
  -drc_report_iter_step 1
puts "Route probe: $::env(PROBE_ITERS) passes, reports $::env(PROBE_DRC)-N.rpt"

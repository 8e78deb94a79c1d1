# xtc_top repair along the routes

# Repair during placement buffers the nets that cross the array on straight lines over the
# tiles, and detailed placement then moves those buffers up to 800 um into the band. Route
# globally, so that the repair sees each net's way round the tiles, repair again and legalize.
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement

# Put the cells that placement added on the supplies
global_connect

# Report on placement estimates, as the stages after this one start
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

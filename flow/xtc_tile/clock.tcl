# Tile clock tree: port budgets from the built tree

# Count port budgets from the registers' mean clock arrival, now that the tree exists
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Repair setup and hold against the propagated clock
repair_timing_helper
detailed_placement
check_placement -verbose

# Tie the supply pins of the tree's buffers and the repairs
global_connect
estimate_parasitics -placement
report_wns -max
report_tns -max
report_worst_slack -min

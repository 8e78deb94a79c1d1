# Tile setup repair after detailed placement

# Repair setup on placement parasitics, then legalize what moved
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Tie the supply pins of the cells that placement added
global_connect
estimate_parasitics -placement
report_wns -max
report_tns -max

# Tile clock targets

# Insertion delay and skew over every register clock pin, at each corner
dict set targets insertion_max_ns 2.7
dict set targets skew_max_ns 0.4

# Cells that start a branch of the tree
dict set targets gate_masters {sg13g2_slgcp_1}

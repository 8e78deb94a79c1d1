# xtc_tile functional mode: reset assertion through the flops' clear arcs

# OpenSTA times a path through a flop's asynchronous clear arc (RESET_B to Q) only with this variable
# set. It is set so that a reset's assertion is timed wherever it reaches the other domain
# (specification, Resets). The tile has clk alone, so here every such path stays inside the core
# domain.
set sta_preset_clear_arcs_enabled 1

# The tile's flops with a clear, and their outputs
set clear_pins [get_pins -hierarchical */RESET_B]
set cleared_outputs [get_pins -of_objects [get_cells -of_objects $clear_pins] -filter "direction == output"]

# Reset assertion inside the core domain
# Every path from rst_n through a clear arc ends at a register of the core domain: in this tile, or
# through an output in the top or in a neighboring tile. That register takes the same synchronized
# core reset, which clears it within the cycle and holds it clear for at least 8 cycles
# (specification, Resets), and recovery and removal time the release. The top's flat timing times
# these paths through the hierarchy under the top's constraints.
set_false_path -through $clear_pins -through $cleared_outputs

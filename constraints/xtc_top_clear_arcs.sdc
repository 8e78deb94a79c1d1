# xtc_top functional mode: reset assertion through the flops' clear arcs

# OpenSTA times a path through a flop's asynchronous clear arc (RESET_B to Q) only with this variable
# set. With it, each reset's assertion is timed from its domain's reset synchronizer through every
# flop that the reset clears, into the other domain, the row memories and the ports (specification,
# Resets). Flat timing finds the tiles' flops through the hierarchy as well.
set sta_preset_clear_arcs_enabled 1

# Core domain flops, their clears and outputs
set core_flops [get_cells -filter "ref_name =~ sg13g2_*" [all_registers -clock clk]]
set core_clears [get_pins -of_objects $core_flops -filter "lib_pin_name == RESET_B"]
set core_cleared [get_pins -of_objects $core_flops -filter "direction == output"]

# Configuration domain flops, their clears and outputs
set config_flops [get_cells -filter "ref_name =~ sg13g2_*" [all_registers -clock cfg_clk]]
set config_clears [get_pins -of_objects $config_flops -filter "lib_pin_name == RESET_B"]
set config_cleared [get_pins -of_objects $config_flops -filter "direction == output"]

# Core reset assertion into the core domain
# A path through a core flop's clear arc starts at the core reset synchronizer. Where it ends at a
# flop or a tile of the core domain, or at a clock gate, which clocks only core flops, it ends at a
# cell that the same synchronized reset clears before the next clk edge and holds clear for at
# least 8 clk cycles (specification, Resets). Recovery and removal time the release, so the value
# that the path brings is never taken. Flat timing checks that the assertion reaches every flop in
# time.
set_false_path -through $core_clears -through $core_cleared \
  -to [get_cells -filter "is_memory != 1" [all_registers -clock clk]]
set_false_path -through $core_clears -through $core_cleared \
  -to [get_cells -hierarchical -filter "is_clock_gate == 1" *]

# Core reset assertion into the row memories
# A row memory can take a wrong access in the cycle after the assertion. Its contents are not
# reset, and after a core reset every row is a first row, which reads none of them, until a frame's
# first row has written the words that the next row reads (specification, Rows and frames; Row
# memories). The SRAM scramble run shows the outputs unchanged when every word is overwritten
# during a core reset.
set_false_path -through $core_clears -through $core_cleared \
  -to [get_pins {g_tile*.u_row_sram.u_sram/A_MEN g_tile*.u_row_sram.u_sram/A_WEN g_tile*.u_row_sram.u_sram/A_REN g_tile*.u_row_sram.u_sram/A_ADDR* g_tile*.u_row_sram.u_sram/A_DIN*}]

# Core reset assertion into the output beat and the scan outputs
# pix_out_data, pix_out_sof and pix_out_eol carry no meaning while pix_out_valid is low, and the
# assertion's path to pix_out_valid stays timed, so no beat is taken with them. The scan outputs
# carry nothing in functional use.
set_false_path -through $core_clears -through $core_cleared \
  -to [get_ports {pix_out_data[*] pix_out_sof pix_out_eol scan_out[*]}]

# Configuration reset assertion into the configuration domain
# Likewise, a path through a configuration flop's clear arc that ends at a configuration flop ends
# at a flop that the same synchronized configuration reset clears before the next cfg_clk edge and
# holds clear for at least 8 cfg_clk cycles.
set_false_path -through $config_clears -through $config_cleared -to $config_flops

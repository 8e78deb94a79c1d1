# xtc_tile functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
# The timing views for the top are written with ::tile_view set, without a driving cell, because
# write_timing_model would fold the driver into every arc.
if {![info exists ::tile_view] || !$::tile_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers
set outside [at_mean_arrival clk]

# Feeder interface, registers in the top's band
set_input_delay {*}$outside -max 4.0 [get_ports {feed_code[*] feed_prev[*] feed_first_row feed_west_edge feed_east_edge}]
set_input_delay {*}$outside -min 0.0 [get_ports {feed_code[*] feed_prev[*] feed_first_row feed_west_edge feed_east_edge}]
set_output_delay {*}$outside -max 4.0 [get_ports {comp_code[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {comp_code[*]}]

# Lateral terms, abutted tiles and the wrap through the top
set_input_delay {*}$outside -max 2.6 [get_ports {west_lat_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {west_lat_in[*]}]
set_output_delay {*}$outside -max 6.034 [get_ports {east_lat_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {east_lat_out[*]}]
set_input_delay {*}$outside -max 4.3 [get_ports {east_lat_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {east_lat_in[*]}]
set_output_delay {*}$outside -max 4.334 [get_ports {west_lat_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {west_lat_out[*]}]
set_output_delay {*}$outside -max 7.434 [get_ports {west_lat_lead[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {west_lat_lead[*]}]

# Coefficient chain
set_input_delay {*}$outside -max 3.0 [get_ports {coef_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {coef_in[*]}]
set_output_delay {*}$outside -max 5.634 [get_ports {coef_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {coef_out[*]}]

# Scan chains
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.634 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Clock-gate enables, reset and scan controls
set_input_delay {*}$outside -max 5.5 [get_ports adv]
set_input_delay {*}$outside -min 0.0 [get_ports adv]
set_input_delay {*}$outside -max 4.5 [get_ports {coef_shift rst_n scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {coef_shift rst_n scan_en scan_mode}]

# xtc_top scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Configuration clock
# The tester drives cfg_clk at the shift rate, and its edge reaches cfg_clk from 0.1 ns before
# to 0.3 ns after the clk edge reaches clk.
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_latency -source -early -0.1 [get_clocks cfg_clk]
set_clock_latency -source -late 0.3 [get_clocks cfg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan_en high because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high because the reset bypass of the synchronizers serves in test.
set_case_analysis 1 [get_ports scan_mode]
# Hold rst_n inactive because the tester keeps the core out of reset while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# Hold cfg_rst_n inactive because the tester keeps the configuration domain out of reset while
# the chains shift.
set_case_analysis 1 [get_ports cfg_rst_n]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Row memory read data
# The kit's Liberty limits A_DOUT to 6.4e-14 pF, which is 64 fF written in farads. Hold the pins
# to 64 fF here, since the capture bank sits right at them.
set_max_capacitance 0.064 [get_pins {g_tile[*].u_row_sram.u_sram/A_DOUT[*]}]

# Budgets from the mean clock arrival at the port registers
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 15.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 15.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# Configuration scan chain
set_input_delay {*}$config -max 15.0 [get_ports {scan_in[8]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$config -max 15.0 [get_ports {scan_out[8]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[8]}]

# Pixel ports
set pixel_inputs [get_ports {pix_in_data[*] pix_in_valid pix_in_sof pix_in_eol pix_out_ready}]
set pixel_outputs [get_ports {pix_out_data[*] pix_out_valid pix_out_sof pix_out_eol pix_in_ready}]
set_input_delay {*}$core -max 15.0 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 15.0 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# AXI4-Lite ports
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$config -max 15.0 $axi_inputs
set_input_delay {*}$config -min 0.0 $axi_inputs
set_output_delay {*}$config -max 15.0 $axi_outputs
set_output_delay {*}$config -min 0.0 $axi_outputs

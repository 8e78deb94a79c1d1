# xtc_tile scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift mode
# Scan shift holds scan_en and scan_mode high for the whole mode.
set_case_analysis 1 [get_ports scan_en]
# Scan shift holds scan_en and scan_mode high for the whole mode.
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
if {![info exists ::tile_view] || !$::tile_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Every port, against the mean clock arrival at the registers
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 15.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 15.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# scan_mode is 1 because the tester holds test mode for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is 1 because every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# STRIP INTERFACE
# Both ends of every port are registers, one in the top's strip and one at the pin, so each side gets half the period.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set half_period [expr {0.5 * 40.0}]
set strip_inputs [get_ports {rst_n eq_index* round_start tl_step* tl_mu* sub_* cfg_*}]
set strip_outputs [get_ports {clear_busy ted_* eq_sym_*}]
set_input_delay {*}$core_edge -max $half_period $strip_inputs
set_input_delay {*}$core_edge -min 0.0 $strip_inputs
set_output_delay {*}$core_edge -max $half_period $strip_outputs
set_output_delay {*}$core_edge -min 0.0 $strip_outputs

# SCAN CHAINS
set_input_delay {*}$core_edge -max $half_period [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $half_period [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# CLOCKS
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
# clk_core is clk_scan as it leaves the scan bypass of the mux, so that the tree and the reports carry its own name.
# It is combinational, as in the functional modes, so that no path through the mux's enable registers counts
# into its latency.
create_generated_clock -name clk_core -source [get_ports clk_scan] -divide_by 1 -combinational \
  [get_pins u_clock_mux.u_scan_bypass.u_or.u_join/Y]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# scan_mode is 1 because the tester holds test mode for the whole shift, which puts clk_scan on every register.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is 1 because every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The PLL outputs and the ring clock are held low by the tester through the shift.
set_case_analysis 0 [get_ports {clk_plc clk_tp clk_ring}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 16.0 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.5 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 16.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# OTHER PORTS
# The tester drives and strobes every other pin on the shift clock too, with the same budget. The ring pins
# count from the ring domain's registers, which launch and capture them in shift as in function. These and
# the mux's own synchronizers are the registers that take clk_scan through a test mux of their own, ahead
# of the clk_core tree.
set data_inputs [get_ports {adc_* sym_ready}]
set data_outputs [get_ports {sym_valid sym_i* sym_q* sym_index*}]
set_input_delay {*}$core_edge -max 16.0 $data_inputs
set_input_delay {*}$core_edge -min 0.5 $data_inputs
set_output_delay {*}$core_edge -max 16.0 $data_outputs
set_output_delay {*}$core_edge -min 0.0 $data_outputs
set ring_edge [at_mean_arrival clk_scan]
set_input_delay {*}$ring_edge -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.5 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# RESETS
# In test mode the reset synchronizers pass rst_core_n and rst_ring_n straight to the reset pins, which the
# tester holds inactive through the shift. The bound keeps the reset tree within one clk_plc period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The input delays only mark the resets as driven from outside, on the tester's clock at the pins, since
# clk_core would add its source latency through the mux to a bound that ignores clock latency.
set_input_delay 0.0 -clock clk_scan [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_scan [get_ports rst_ring_n]
# The tester changes the resets only while clk_scan is stopped, so there is no hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

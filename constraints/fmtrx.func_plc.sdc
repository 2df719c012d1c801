# CLOCKS
create_clock -name clk_plc -period 7.5 [get_ports clk_plc]
create_clock -name clk_tp -period 14.153 [get_ports clk_tp]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
# clk_core is clk_plc as it leaves the glitch-free mux, so that the tree and the reports carry its own name.
# It is combinational, so that its latency follows the clock through the mux gates and not through the
# enable registers, whose clock-to-output would add about 1 ns of false skew to the port paths.
create_generated_clock -name clk_core -source [get_ports clk_plc] -divide_by 1 -combinational \
  [get_pins u_clock_mux.u_scan_bypass.u_or.u_join/Y]
set_clock_uncertainty -setup 0.25 [get_clocks {clk_plc clk_core clk_ring}]
set_clock_uncertainty -setup 0.45 [get_clocks clk_tp]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# scan_mode is 0 because the tester is detached in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 because shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# clk_scan is held low because no tester is attached in functional operation.
set_case_analysis 0 [get_ports clk_scan]
# The clk_tp enable of the mux output stage is off while clk_plc drives clk_core, so clk_tp stops at the mux.
set_case_analysis 0 [get_pins u_clock_mux.u_output.u_gate_b/B]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ADC AND SYMBOL PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 3.0 [get_ports adc_*]
set_input_delay {*}$core_edge -min 0.5 [get_ports adc_*]
set_input_delay {*}$core_edge -max 3.4 [get_ports sym_ready]
set_input_delay {*}$core_edge -min 0.5 [get_ports sym_ready]
set_output_delay {*}$core_edge -max 3.4 [get_ports {sym_valid sym_i* sym_q* sym_index*}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {sym_valid sym_i* sym_q* sym_index*}]

# RING PORTS
set ring_edge [at_mean_arrival clk_ring]
set_input_delay {*}$ring_edge -max 25.0 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0.5 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 25.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# SCAN PORTS
# No tester drives or samples the chains in this mode, so the outside keeps a nominal 1 ns and the wire
# across the die to a chain's first or last flop gets the rest of the period, timed without an exception.
set_input_delay {*}$core_edge -max 1.0 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# RESETS
# rst_core_n and rst_ring_n are asynchronous and reach only reset synchronizers and the ring's core-in-reset
# flag, which resolve metastability. The bound keeps the assertion within one clk_plc period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The input delays only mark the resets as driven from outside. The bound above decides their paths.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
# Asynchronous reset inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# RING BRIDGE
# The four-phase handshake holds address, data and status until the other side has synchronized the request
# or acknowledge, so only the arrival within one clk_core period is bounded.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Handshake data from clk_ring is held while the request is synchronized, so it has no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The core side holds read data and status while the acknowledge is synchronized in clk_ring.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Handshake data from clk_core is held while the acknowledge is synchronized, so it has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# MUX SELECT SYNCHRONIZERS
# Each source's enable is synchronized in the other source's domain before it is used, and the band select
# from clk_core enters both synchronizers. The bound keeps each within one clk_plc period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_plc] -to [get_clocks clk_tp]
# The clk_tp synchronizer resolves the clk_plc enable, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_plc] -to [get_clocks clk_tp]
# The clk_plc synchronizer resolves the clk_tp enable.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_tp] -to [get_clocks clk_plc]
# The clk_plc synchronizer resolves the clk_tp enable, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_tp] -to [get_clocks clk_plc]
# The band select enters the clk_tp synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tp]
# The clk_tp synchronizer resolves the band select, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tp]
# The band select also enters the clk_plc synchronizer (u_plc_sync), which is clocked from the clk_plc pin
# ahead of the mux, 4.7 ns before the clk_core tree. The lockup latch that leads scan chain 0 into
# plc_enable crosses the same way. Both are bounded, not timed as one-cycle paths.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_plc]
# The clk_plc synchronizer resolves the band select, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_plc]
# The clk_tp enable is synchronized into clk_core for the status register.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_tp] -to [get_clocks clk_core]
# The clk_core synchronizer resolves the clk_tp enable, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_tp] -to [get_clocks clk_core]

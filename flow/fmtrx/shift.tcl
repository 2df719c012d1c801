source flow/read_design.tcl
source flow/fmtrx/fences.tcl
source flow/fmtrx/ring_hold.tcl
set reports [file dirname $stage_output]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# SHIFT HOLD
# The other stages time the functional mode only. The same delay keeps hold in capture, where these paths
# carry data.
estimate_parasitics -placement
puts [format "shift: before, hold WNS %.3f ns, setup WNS %.3f ns" [sta::worst_slack -min] [sta::worst_slack -max]]
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/shift_hold_before.rpt
set ring_cells [ring_hold $shift_hold_margin $shift_delay_cell 20]
puts [format "shift: %d delay cells after ring registers, hold WNS %.3f ns" $ring_cells [sta::worst_slack -min]]
puts "shift: [join_fences] delay cells joined their fence"

# SHIFT SETUP
# In shift the reset pins are reached from the ports through the synchronizers' test bypass, so the whole
# reset tree lies under one 7.5 ns bound, which the functional modes split at the synchronizer.
# Buffers stay: taking out repeaters of the long reset nets looked like a gain on the estimates, and after
# legalization in the fences it left the shift path 10.8 ns short.
set before_setup [instance_names]
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $shift_setup_margin
puts [format "shift: %d setup cells, setup WNS %.3f ns, hold WNS %.3f ns" \
  [expr {[dict size [instance_names]] - [dict size $before_setup]}] [sta::worst_slack -max] [sta::worst_slack -min]]
puts "shift: [join_fences] setup cells joined their fence"
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/shift_hold.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/shift_setup.rpt
stage_figures shift

save_stage
write_verilog $stage_output.v

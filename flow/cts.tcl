source flow/read_design.tcl
set reports [file dirname $stage_output]

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# TREE
# Leaves take at most eight sinks, the kit's fanout limit, which binds clock nets too.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_size 8 \
  -sink_clustering_max_diameter $tree_cluster_diameter -max_skew $tree_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The port delays count from the mean arrival of the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
# The memories ask for up to 0.9 ns of hold on their write port at the slow corner, so hold is repaired
# with a margin.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/tree_hold.rpt
report_clock_skew > $reports/tree_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/tree_electrical.rpt

stage_figures tree

save_stage
write_verilog $stage_output.v

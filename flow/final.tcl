source flow/read_design.tcl
set reports [file dirname $stage_output]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# CHECKS
check_placement -verbose
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
if {$antennas > 0} { error "final: $antennas antenna violations" }

# The database is written ahead of extraction, which takes the router's patches off the wires.
save_stage
write_verilog $stage_output.v

# EXTRACTION
extract_corners

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latency -corner slow > $reports/final_latency.rpt
report_clock_skew > $reports/final_skew.rpt
stage_figures final

source flow/read_design.tcl
set reports [file dirname $stage_output]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# GLOBAL ROUTE
# Crowding on Metal2 beside the cells' pins is what slows detailed routing, so it keeps the most room.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR
# Extraction finds a few percent more capacitance than the global routes, and a memory output drives at
# most 64 fF, so loads are repaired with a margin first.
repair_design -cap_margin $route_cap_margin -slew_margin $route_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 3

# FILL
filler_placement $filler_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt
set violations [expr {[file exists $reports/route_drc.rpt] ? [regexp -all {violation type} [read [open $reports/route_drc.rpt]]] : 0}]

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/route_hold.rpt
stage_figures route
puts "route: $violations router violations"

save_stage
write_verilog $stage_output.v

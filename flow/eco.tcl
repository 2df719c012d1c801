source flow/read_design.tcl
set reports [file dirname $stage_output]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# PARASITICS
# Each corner reads the route stage's extraction for that corner, with sign-off's capacitance scale.
read_corner_spefs [file rootname $::env(FLOW_INPUT)]

# VIOLATIONS
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
puts [format "eco: before, hold WNS %.3f ns, %d slew, %d load and %d fanout violations" $hold $slews $loads $fanouts]

# REPAIR
# The routed design is changed only where a limit or hold fails, and only the touched nets are routed again.
if {$hold < $eco_hold_margin || $slews + $loads + $fanouts > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design -cap_margin $route_cap_margin -slew_margin $route_cap_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  repair_antennas sg13g2_antennanp
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt
  set violations [expr {[file exists $reports/eco_drc.rpt] ? [regexp -all {violation type} [read [open $reports/eco_drc.rpt]]] : 0}]
  puts "eco: $violations router violations"
} else {
  puts "eco: nothing to repair"
}

save_stage
write_verilog $stage_output.v

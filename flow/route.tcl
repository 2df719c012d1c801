source flow/read_design.tcl
set reports [file dirname $stage_output]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# PORT DIODES
# The metal that the level above joins to an input pin is unknown here, so each input of a block gets a
# diode beside its pin to protect the gates behind it.
if {[info exists route_port_diode]} {
  set diode_master [[ord::get_db] findMaster $route_port_diode]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set diodes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $row_height)}]
    set diode [odb::dbInst_create $block $diode_master port_diode_[incr diodes]]
    [$diode findITerm A] connect [$bterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
  detailed_placement
  global_connect
  puts "route: $diodes port diodes"
}

# CLOCK LAYERS
# The clock nets above the leaves cross the partition, and a micron of Metal4 or Metal5 has a quarter of the
# resistance of Metal2 and two fifths of that of Metal3.
if {[info exists route_clock_layers]} {
  set_routing_layers -signal $signal_layers -clock $route_clock_layers
}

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
puts "route: $violations router violations"

# The database is written ahead of extraction, which takes the router's patches off the wires.
save_stage
write_verilog $stage_output.v

# EXTRACTION
extract_corners

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
stage_figures route

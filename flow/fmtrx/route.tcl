source flow/read_design.tcl
source flow/fmtrx/clock_arrivals.tcl
source flow/fmtrx/fences.tcl
set reports [file dirname $stage_output]
source flow/fmtrx/clock_balance.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# LAYERS
# Nets between clock buffers, the spine and the trunks, go on Metal5 and TopMetal1. TopMetal2 carries the
# supply only.
set_routing_layers -signal $signal_layers -clock $route_clock_layers

# PARTITION DIODES
# The router sees only what a partition's abstract tells of the gates behind its pins, so each partition
# input gets a diode beside its pin, and each top gate that a partition output drives a diode beside it.
set diode_master [[ord::get_db] findMaster $route_partition_diode]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master partition_diode_[incr ::diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $partition_master} continue
  set box [$partition getBBox]
  set halo [expr {round($partition_halo * $dbu)}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      set pin [$iterm getBBox]
      set y [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? [$box yMin] - $halo - $row_height : [$box yMax] + $halo}]
      add_diode $net [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
    } else {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[$load getInst] getMaster] eq [$partition getMaster]} continue
        add_diode $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
puts "route: $diodes partition diodes, [join_fences] of them in fences"
detailed_placement
global_connect

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes a report only when it finds something, so the report of an earlier run is removed
# first, or it would be counted again.
proc fresh {report} {
  file delete -force $report
  return $report
}

proc overflow {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

proc group_wns {group} {
  with_output_to_variable text { report_checks -path_delay max -path_group $group -format end -digits 3 }
  if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return 0.0 }
  return $slack
}

global_route -congestion_report_file [fresh $reports/route_congestion.rpt] -allow_congestion
set overflow [overflow $reports/route_congestion.rpt]
estimate_parasitics -global_routing
puts [format "route: global route, %d gcells over capacity, setup WNS %.3f ns, hold WNS %.3f ns" $overflow \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# REPAIR
# No load and slew repair here: on the global routes the router's repair also buffers every long net
# against crosstalk, which no limit asks for, and in one run it added 25,286 buffers and took setup from
# -4.4 to -11.4 ns. Setup repair adds no buffers either: with the spare cells in, its buffering step put in
# 4,477 buffers for 19 endpoints and ended at -22.3 ns when timed in full, and was taken back.
global_route -start_incremental
if {$route_repair_setup} { repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -skip_buffering }
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin
puts "route: [place_at_loads $before_hold] hold cells moved beside their loads"
puts "route: [join_fences] repair cells joined their fence"
detailed_placement
global_route -end_incremental -congestion_report_file [fresh $reports/route_congestion_repaired.rpt]
estimate_parasitics -global_routing

# BALANCE
# The far trunks run faster on Metal5 and TopMetal1 than the tree stage's estimate, so the spine and the
# taps are balanced again on the global routes.
clock_units
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  set padded [balance route $round]
  join_fences
  detailed_placement
  global_route -end_incremental -congestion_report_file [fresh $reports/route_congestion_balanced.rpt]
  estimate_parasitics -global_routing
  if {!$padded} break
}
set_dont_touch [get_cells $hand_placed]
set overflow [overflow $reports/route_congestion_balanced.rpt]
set core_wns [group_wns clk_core]
puts [format "route: repaired, %d gcells over capacity, setup WNS %.3f ns (clk_core %.3f ns), hold WNS %.3f ns" \
  $overflow [sta::worst_slack -max] $core_wns [sta::worst_slack -min]]
write_db $stage_output.global.odb
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/route_global_setup.rpt
foreach line [clock_report $reports/route_global_clock.rpt spine/X] { puts "route: $line" }

# Detailed routing starts only from a clean global route with timing nearly met.
# A gcell or two one track over is left to the detailed router, which must then end without violations.
if {$overflow > $route_overflow_allowed} { error "route: $overflow gcells over capacity after repair" }
if {$core_wns < $route_setup_floor} { error [format "route: clk_core setup WNS %.3f ns is below %.3f ns" $core_wns $route_setup_floor] }

# ANTENNAS
repair_antennas $route_partition_diode -iterations 3

# FILL
filler_placement $filler_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc [fresh $reports/route_drc.rpt]
set violations [overflow $reports/route_drc.rpt]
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
foreach line [clock_report $reports/route_clock.rpt spine/X] { puts "route: $line" }
stage_figures route

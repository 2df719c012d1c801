source flow/read_design.tcl
set reports [file dirname $stage_output]

# CELLS
# Scan flops are already in, and delay cells wait for hold repair after the tree.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# REGIONS
# A level may fence its units before placement, by a script that its settings name.
if {[info exists place_regions]} { source $place_regions }

# CONSTANT NETS
# They are kept from the timing-driven placement, which would buffer them, and get tie cells by place below.
if {[info exists tie_fanout]} {
  source flow/tie_cells.tcl
  set tie_sources [tie_nets]
  foreach net $tie_sources { $net setDoNotTouch 1 }
}

# GLOBAL PLACEMENT
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -density $place_density
if {[info exists tie_fanout]} {
  foreach net $tie_sources { $net setDoNotTouch 0 }
}

# SPARE FLOPS
if {[info exists spare_flop_ratio]} { source flow/spare_flops.tcl }

# SCAN CHAINS
# Chains are stitched by location once the flops have a place.
if {$stitch_chains} { source flow/scan_stitch.tcl }

# RESET TREE
if {[info exists place_reset_tree]} { source $place_reset_tree }

# PORT BUFFERS
# Each buffer is put at its port. A further global placement would spread the cells again without the
# timing weights of the first one.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
if {[info exists tie_fanout]} {
  split_ties
} else {
  repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
  repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
}
repair_design
if {[info exists place_regions]} { puts "place: [join_fences] new cells joined their fence" }
if {[info exists place_reset_tree]} { hold_reset_tree }

# SPARES
if {[info exists spare_groups]} { source flow/spares.tcl }

# LEGALIZATION
detailed_placement
optimize_mirroring
global_connect

# TIMING REPAIR
# A level whose wires cross the die repairs setup here, with the clocks still ideal, because the repair
# above buffers long wires for slew and length alone. The closing pass is left out: it sizes every cell
# for area at once, and with ideal clocks it undid the repair.
if {[info exists place_repair_timing] && $place_repair_timing} {
  estimate_parasitics -placement
  if {[info exists place_regions]} { set before_repair [instance_names] }
  repair_timing -setup -skip_last_gasp
  # The repair gives memory pins tie cells of their own and stands them outside every fence, in the mouth
  # of the central channel, so they go back beside their pins.
  if {[info exists place_regions]} {
    puts "place: [place_at_loads $before_repair sg13g2_tie*] new tie cells moved beside their loads"
    puts "place: [place_strays $stray_distance] buffers moved back to their nets"
    puts "place: [join_fences] new cells joined their fence"
  }
  detailed_placement
  optimize_mirroring
  global_connect
}

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
stage_figures place

# The database is saved ahead of the checks, so that a failing one leaves it to be read.
save_stage
write_verilog $stage_output.v

# CHECKS
# Each of these stops the flow, so that CI fails on it.
with_output_to_variable setup_messages { check_setup -verbose }
if {[string length [string trim $setup_messages]]} {
  puts $setup_messages
  error "check_setup: unconstrained or unclocked objects"
}

check_placement -verbose

set overlaps {}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set die [$block getDieArea]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend overlaps "[$macro getName] leaves the die"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { lappend overlaps "[$macro getName] is off the 5 nm grid" }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < [$macro getName]} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend overlaps "[$macro getName] overlaps [$other getName]"
    }
  }
}
if {[llength $overlaps]} { error "macros: [join $overlaps {; }]" }

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $floating]} { error "supply: [llength $floating] supply pins on no net, such as [lrange $floating 0 4]" }
check_power_grid -net VDD
check_power_grid -net VSS


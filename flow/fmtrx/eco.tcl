source flow/read_design.tcl
source flow/fmtrx/fences.tcl
source flow/fmtrx/ring_hold.tcl
source flow/fmtrx/clock_arrivals.tcl
set reports [file dirname $stage_output]
set stage [file tail $stage_output]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# PARASITICS
read_corner_spefs [file rootname $::env(FLOW_INPUT)]

# LONG WIRES
# A two-pin net that runs more than about 2 mm on the lower layers reached a slew of 2.76 ns at its load in
# sign-off's extraction (run 45), so such nets get a repeater at their middle ahead of the load and slew repair.
proc long_nets {limit} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set points [lmap iterm $iterms { lrange [$iterm getAvgXY] 1 2 }]
    lassign $points first second
    set length [expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / double($::dbu)}]
    if {$length > $limit} { lappend found [list $net [expr {([lindex $first 0] + [lindex $second 0]) / 2.0 / $::dbu}] \
      [expr {([lindex $first 1] + [lindex $second 1]) / 2.0 / $::dbu}]] }
  }
  return $found
}

# VIOLATIONS
proc violations {} {
  list [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
}
lassign [violations] hold slews loads fanouts
puts [format "%s: before, hold WNS %.3f ns, setup WNS %.3f ns, %d slew, %d load and %d fanout violations" $stage \
  $hold [sta::worst_slack -max] $slews $loads $fanouts]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stage}_hold_before.rpt

# REPAIR
# Only the cells that a limit or hold asks for are added, beside their loads and in their fence, and only the
# nets that they touch are routed again.
# Repair times the new and rerouted nets on estimates until the next extraction, so a load within the margin
# of its limit counts as a miss here.
with_output_to_variable near { report_check_types -max_capacitance -max_slew -max_count 200 -digits 4 }
set near_limit 0
foreach {line pin limit value slack} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $near] {
  if {$value > $limit * (1.0 - $route_cap_margin / 100.0)} { incr near_limit }
}
puts "$stage: $near_limit pins within $route_cap_margin% of their load or slew limit"
set long [long_nets $eco_long_net]
puts "$stage: [llength $long] two-pin nets longer than $eco_long_net um"

# LIMIT REPAIR
# The load and slew repair also buffers nets that meet every limit, for switching neighbours ahead of reset
# pins, and on the estimates of rerouted nets it strung the core reset through 60 buffers across the die
# (run 59: recovery from -6.1 ns). Every net that existed before is held while it runs, except those that
# break or come within the margin of a limit.
proc limit_nets {} {
  with_output_to_variable text { report_check_types -max_capacitance -max_slew -max_fanout -max_count 100000 -digits 4 }
  set nets [dict create]
  foreach {line pin limit value} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $text] {
    if {$value <= $limit * (1.0 - $::route_cap_margin / 100.0)} continue
    set objects [concat [get_pins -quiet $pin] [get_ports -quiet $pin]]
    foreach net [get_nets -quiet -of_objects $objects] { dict set nets [[sta::sta_to_db_net $net] getName] 1 }
  }
  return $nets
}

proc repair_limits {before} {
  set free [limit_nets]
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free [$net getName]]} continue
    set old 1
    foreach iterm [$net getITerms] { if {![dict exists $before [[$iterm getInst] getName]]} { set old 0; break } }
    if {!$old} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "$::stage: limit repair on [dict size $free] nets, [llength $held] held"
  repair_design -cap_margin $::route_cap_margin -slew_margin $::route_cap_margin
  foreach net $held { $net setDoNotTouch 0 }
}

# PORT WINDOW
# The units' pads come in steps of 0.1 ns, so a port group can land just below its window on the extracted
# wires (run 53: sym_ registers from 4.590 ns). The root buffer of that unit's tree is then made weaker, a
# size at a time (about 0.04 ns each), while the unit's latest sink stays inside the late limit.
proc unit_root {iterm} {
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match clkbuf_0_* [$inst getName]]} { return $inst }
    set iterm [lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
    if {$iterm eq ""} { return "" }
  }
}

proc port_groups {} {
  update_root
  set groups {}
  dict for {group patterns} $::tree_port_groups {
    set mids {}
    set root ""
    foreach inst [port_registers $patterns] {
      set clock [$inst findITerm CLK]
      lappend mids [mid [sink_times $clock]]
      set root [unit_root $clock]
    }
    if {$root eq ""} { error "$::stage: no tree root above the $group port registers" }
    set late [tcl::mathfunc::max {*}[lmap sink [clock_sinks [lindex [lmap pin [$root getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]] {
      lindex [sink_times $sink] 1
    }]]
    lappend groups $group $root [tcl::mathfunc::min {*}$mids] $late
  }
  return $groups
}

proc port_window_short {} {
  set short {}
  foreach {group root earliest late} [port_groups] {
    if {$earliest < [lindex $::port_window 0] + $::port_margin} { lappend short $group $root $earliest $late }
  }
  return $short
}

proc weaken_port_units {} {
  set changed 0
  foreach {group root earliest late} [port_window_short] {
    while {1} {
      set master [[$root getMaster] getName]
      set next [lindex $::unit_root_sizes [lsearch $::unit_root_sizes $master]+1]
      if {$next eq "" || [lsearch $::unit_root_sizes $master] < 0} break
      replace_cell [get_cells [$root getName]] $next
      foreach {name unit low high} [port_groups] { if {$name eq $group} break }
      if {$high > $::late_limit} {
        replace_cell [get_cells [$root getName]] $master
        break
      }
      incr changed
      puts [format "%s: %s root %s as %s, port registers from %.3f ns, latest sink %.3f ns" $::stage $group \
        [$root getName] $next $low $high]
      if {$low >= [lindex $::port_window 0] + $::port_margin} break
    }
  }
  return $changed
}

set port_short [expr {$stage eq "eco" ? [llength [port_window_short]] / 4 : 0}]
puts "$stage: $port_short port groups short of their window"
set setup [sta::worst_slack -max]
if {$hold < $eco_hold_margin || $setup < $eco_setup_margin || $slews + $loads + $fanouts + $near_limit + [llength $long] + $port_short > 0} {
  remove_fillers
  set before [instance_names]
  global_route -start_incremental
  foreach entry $long {
    lassign $entry net x y
    insert_buffer -buffer_cell $eco_repeater -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name long_wire -net_name long_wire
  }
  repair_limits $before
  set design_cells [expr {[dict size [instance_names]] - [dict size $before]}]
  if {$design_cells > $eco_cell_limit} { error "$stage: repair_design added $design_cells cells" }
  # In shift the ring crossings get their delay after the ring register, as in the shift stage, and the
  # new nets are timed without wires until the next extraction, so these get a wider margin.
  # Setup is mended by sizing first, so that no cell moves and only the resized cells' nets are routed again.
  set before_setup [instance_names]
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_cell_moves -skip_last_gasp -skip_gate_cloning \
      -skip_pin_swap -skip_remap
  }
  if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer} -skip_last_gasp
  }
  set setup_cells [expr {[dict size [instance_names]] - [dict size $before_setup]}]
  puts "$stage: setup WNS [format %.3f [sta::worst_slack -max]] ns after repair, $setup_cells buffers"
  if {$setup_cells > $eco_setup_cell_limit} { error "$stage: setup repair added $setup_cells cells" }
  if {$port_short} { puts "$stage: [weaken_port_units] unit roots made weaker" }
  set ring_cells 0
  if {[info exists ::env(ECO_RING_HOLD)]} { set ring_cells [ring_hold $eco_ring_hold_margin $shift_delay_cell 20 ""] }
  set before_hold [instance_names]
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  # Hold cells at the memories' shared data inputs drove them over the memories' slew limit (run 53), so loads
  # and slews are repaired once more, with the hold cells' nets free.
  repair_limits $before_hold
  set hold_cells [expr {[dict size [instance_names]] - [dict size $before_hold]}]
  puts "$stage: $design_cells load and slew cells, $ring_cells ring delay cells, $hold_cells hold cells,\
    [place_at_loads $before_hold] moved beside their loads, [join_fences] joined their fence"
  detailed_placement
  global_route -end_incremental
  repair_antennas $route_partition_diode -iterations 3
  filler_placement $filler_cells
  global_connect
  file delete -force $reports/${stage}_drc.rpt
  detailed_route -output_drc $reports/${stage}_drc.rpt
  set violations [expr {[file exists $reports/${stage}_drc.rpt] ? [regexp -all {violation type} [read [open $reports/${stage}_drc.rpt]]] : 0}]
  puts "$stage: $violations router violations"
  save_stage
  write_verilog $stage_output.v

  # EXTRACTION
  extract_corners
  lassign [violations] hold slews loads fanouts
  puts [format "%s: after, hold WNS %.3f ns, setup WNS %.3f ns, %d slew, %d load and %d fanout violations" $stage \
    $hold [sta::worst_slack -max] $slews $loads $fanouts]
} else {
  puts "$stage: nothing to repair"
  save_stage
  write_verilog $stage_output.v
  foreach corner {slow typ fast} {
    file copy -force [corner_spef [file rootname $::env(FLOW_INPUT)] $corner] [corner_spef $stage_output $corner]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stage}_hold.rpt

source flow/read_design.tcl
set reports [file dirname $stage_output]

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# GATED BRANCHES
# The builder reaches clock gates far from the clock pin late and hangs three levels behind each
# sg13g2_slgcp_1, which drives little, so a level that gives a trunk place gets its gated branches built
# here. The builder then takes the trunk as one sink with its insertion delay and balances the rest to it.
proc clock_buffer {name master location input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

proc place_of {iterm} {
  [$iterm getInst] getLocation
}

proc middle {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [place_of $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Halves a set of pins across its wider side until no part holds more than size.
proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [place_of $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [place_of $iterm] 1 }]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [place_of $a] $axis] - [lindex [place_of $b] $axis]}
  }} $axis] $iterms]
  set half [expr {int(ceil([llength $sorted] / 2.0 / $size)) * $size}]
  concat [split_by_place [lrange $sorted 0 $half-1] $size] [split_by_place [lrange $sorted $half end] $size]
}

proc move_to {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set tree_nets {}
if {[info exists tree_gate_trunk]} {
  set root [[$block findBTerm $tree_gated_clock] getNet]
  set gate_pins {}
  set index 0
  foreach gate [$block getInsts] {
    if {![string match $tree_gate_cell [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set registers [lmap iterm [$gated getITerms] { if {[$iterm getInst] eq $gate} continue; set iterm }]
    set groups [split_by_place $registers $tree_gated_leaf_size]
    set leaves [lmap group $groups { middle $group }]
    set x 0
    set y 0
    foreach leaf $leaves { incr x [lindex $leaf 0]; incr y [lindex $leaf 1] }
    set driver_place [list [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]]
    set driven [clock_buffer gated_driver_$index $tree_gated_driver $driver_place $gated]
    set part 0
    foreach group $groups leaf $leaves {
      move_to $group [clock_buffer gated_leaf_${index}_$part $tree_gated_leaf $leaf $driven]
      incr part
    }
    # The gate goes beside its driver in the middle of its registers. Its enable has slack to spare for the
    # longer wire.
    $gate setLocation [expr {[lindex $driver_place 0] - round(5 * $dbu)}] [lindex $driver_place 1]
    lappend gate_pins [$gate findITerm CLK]
    incr index
  }
  set trunk [clock_buffer gate_trunk $tree_gate_trunk_cell \
    [lmap value $tree_gate_trunk { expr {round($value * $dbu)} }] $root]
  set feeds [split_by_place $gate_pins $tree_gate_feed_size]
  set part 0
  foreach group $feeds {
    move_to $group [clock_buffer gate_feed_$part $tree_gate_feed [middle $group] $trunk]
    incr part
  }
  detailed_placement
  puts "tree: $index clock gates with their own branches, fed in [llength $feeds] groups"
  set tree_nets [list -clk_nets [list [$root getName]]]
}

# TREE
# Leaves take at most eight sinks, the kit's fanout limit, which binds clock nets too.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_size 8 \
  -sink_clustering_max_diameter $tree_cluster_diameter -max_skew $tree_max_skew -apply_ndr none {*}$tree_nets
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
report_clock_latency -corner slow > $reports/tree_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/tree_electrical.rpt

stage_figures tree

save_stage
write_verilog $stage_output.v

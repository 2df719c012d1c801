source flow/read_design.tcl
source flow/fmtrx/clock_arrivals.tcl
source flow/fmtrx/fences.tcl
source flow/fmtrx/clock_balance.tcl
set reports [file dirname $stage_output]

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# WIRE ESTIMATE
# Spine and trunk wires run on Metal5 and TopMetal1, and the leaf nets are short, so clock wires are
# estimated as Metal5. The stock clock estimate is three times as resistive and would misplace the taps'
# balance by up to 0.3 ns once routed.
set_wire_rc -clock -layer Metal5

# The kit's fanout limit of eight binds the trunks too. A driver with more loads gets a level of buffers
# beside it, each taking up to six loads that lie the same way.
proc limit_fanout {net {at_loads 0}} {
  set driver [$net getFirstOutput]
  set loads [lmap iterm [$net getITerms] { expr {$iterm eq $driver ? [continue] : $iterm} }]
  if {[llength $loads] <= 8} return
  lassign [iterm_xy $driver] x y
  set sorted [lsort -real -index 0 [lmap iterm $loads {
    lassign [iterm_xy $iterm] load_x load_y
    list [expr {atan2($load_y - $y, $load_x - $x)}] $iterm
  }]]
  set groups [expr {int(ceil([llength $sorted] / 6.0))}]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  set name [[$driver getInst] getName]
  for {set part 0} {$part < $groups} {incr part} {
    set group [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set split_x $x
    set split_y $y
    if {$at_loads} {
      set places [lmap item $group { iterm_xy [lindex $item 1] }]
      set split_x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
      set split_y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    }
    foreach item $group { [lindex $item 1] disconnect }
    set split [new_cell ${name}_split_$part $::spine_buffer $split_x $split_y $net]
    foreach item $group { [lindex $item 1] connect $split }
  }
}

# GEOMETRY
set core [$block getCoreArea]
set die [$block getDieArea]
set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]} }]
set part_x0 [tcl::mathfunc::min {*}[lmap inst $partitions { um [[$inst getBBox] xMin] }]]
set part_x1 [tcl::mathfunc::max {*}[lmap inst $partitions { um [[$inst getBBox] xMax] }]]
set part_y0 [tcl::mathfunc::min {*}[lmap inst $partitions { um [[$inst getBBox] yMin] }]]
set part_y1 [tcl::mathfunc::max {*}[lmap inst $partitions { um [[$inst getBBox] yMax] }]]
set south_row [lmap inst $partitions { expr {[um [[$inst getBBox] yMin]] == $part_y0 ? $inst : [continue]} }]
set west_col [lmap inst $partitions { expr {[um [[$inst getBBox] xMin]] == $part_x0 ? $inst : [continue]} }]
set channel_y [expr {([tcl::mathfunc::max {*}[lmap inst $south_row { um [[$inst getBBox] yMax] }]] + \
  [tcl::mathfunc::min {*}[lmap inst $partitions { expr {[um [[$inst getBBox] yMin]] > $part_y0 ? [um [[$inst getBBox] yMin]] : [continue]} }]]) / 2}]
set channel_x [expr {([tcl::mathfunc::max {*}[lmap inst $west_col { um [[$inst getBBox] xMax] }]] + \
  [tcl::mathfunc::min {*}[lmap inst $partitions { expr {[um [[$inst getBBox] xMin]] > $part_x0 ? [um [[$inst getBBox] xMin]] : [continue]} }]]) / 2}]
set spine_x [expr {$part_x0 - $partition_halo - $spine_inset}]
set east_x [expr {($part_x1 + [um [$core xMax]]) / 2}]
set south_y [expr {([um [$core yMin]] + $part_y0) / 2}]
set north_y [expr {($part_y1 + [um [$core yMax]]) / 2}]
set hub_x [expr {[um [$die xMax]] / 2}]
set hub_y $channel_y
puts [format "tree: hub at (%.1f, %.1f) um, spine upright at x = %.1f um, channels at x = %.1f and y = %.1f um" \
  $hub_x $hub_y $spine_x $channel_x $channel_y]

# CLOCK MUX
# The spine starts beside the mux output, which placement keeps in its fence by the clock pins.
set mux_box [[$root_iterm getInst] getBBox]
set mux_x [um [$mux_box xMin]]
set mux_y [um [$mux_box yMin]]
set pin_box [[$block findBTerm clk_plc] getBBox]
puts [format "tree: mux output at (%.1f, %.1f) um, %.1f um from clk_plc" $mux_x $mux_y \
  [expr {abs($mux_x - [um [$pin_box xMin]]) + abs($mux_y - [um [$pin_box yMin]])}]]

# SINKS
set sinks [lmap iterm [$root_net getITerms] { expr {$iterm eq $root_iterm ? [continue] : $iterm} }]

# TAPS
# A tap for each partition clock pin, one for the memories, one for each fence box's registers and one for
# each fence's clock gates, whose branches are longer.
set taps [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    set tap [$inst getName]
  } elseif {[$master isBlock]} {
    set tap memories
  } else {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      set tap free
    } else {
      set fence [$group getRegion]
      set part 0
      set index 0
      foreach box [$fence getBoundaries] {
        incr index
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set part $index }
      }
      set tap [$group getName]
      if {[llength [$fence getBoundaries]] > 1} { append tap _$part }
      if {[string match *slgcp* [$master getName]]} { append tap _gates }
    }
  }
  dict lappend taps $tap $iterm
}

# JUNCTIONS
# Trunks leave the hub along the central channel to the west column, the east strip and the upright
# channel, and from there along the strips.
set junction_nets [dict create hub {}]
proc junction {name} {
  if {[dict exists $::junction_nets $name] && [dict get $::junction_nets $name] ne ""} { return [dict get $::junction_nets $name] }
  set from [dict get $::junction_nets hub]
  switch $name {
    west { set net [chain junction_west $from [list [list $::hub_x $::hub_y] [list $::spine_x $::hub_y]] $::spine_buffer] }
    east { set net [chain junction_east $from [list [list $::hub_x $::hub_y] [list $::east_x $::hub_y]] $::spine_buffer] }
    channel { set net [chain junction_channel $from [list [list $::hub_x $::hub_y] [list $::channel_x $::hub_y]] $::spine_buffer] }
    south {
      set net [chain junction_south [junction channel] [list [list $::channel_x $::hub_y] [list $::channel_x $::south_y]] $::spine_buffer]
    }
    north {
      set net [chain junction_north [junction channel] [list [list $::channel_x $::hub_y] [list $::channel_x $::north_y]] $::spine_buffer]
    }
  }
  dict set ::junction_nets $name $net
  return $net
}

# SPINE
# From the mux output up the east edge of the west column to the central channel and along it to the hub
# in the middle of the die. The first buffer stands beside the mux, and the delay that the balance adds
# goes in ahead of it.
set spine_root [new_cell spine_root $spine_buffer [expr {$mux_x + 15.0}] $mux_y $root_net]
set hub_net [chain spine $spine_root [list [list $mux_x $mux_y] [list $spine_x $mux_y] [list $spine_x $hub_y] \
  [list $hub_x $hub_y]] $spine_buffer]
dict set junction_nets hub $hub_net
foreach iterm $sinks { $iterm disconnect }

# TAP TRUNKS
set tap_cells [dict create]
dict for {tap iterms} $taps {
  if {[[[[lindex $iterms 0] getInst] getMaster] getName] eq $partition_master} {
    lassign [iterm_xy [lindex $iterms 0]] x pin_y
    set y [expr {$pin_y < $hub_y ? $hub_y - 8.0 : $hub_y + 8.0}]
  } else {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [iterm_xy $iterm] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    lassign [clear_of_blocks [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]] x y
  }
  if {$x < $part_x0} {
    set points [list [list $spine_x $hub_y] [list $spine_x $y] [list $x $y]]
    set from [junction west]
  } elseif {$x > $part_x1} {
    set points [list [list $east_x $hub_y] [list $east_x $y] [list $x $y]]
    set from [junction east]
  } elseif {$y < $part_y0} {
    set points [list [list $channel_x $south_y] [list $x $south_y] [list $x $y]]
    set from [junction south]
  } elseif {$y > $part_y1} {
    set points [list [list $channel_x $north_y] [list $x $north_y] [list $x $y]]
    set from [junction north]
  } else {
    set points [list [list $hub_x $hub_y] [list $x $hub_y] [list $x $y]]
    set from $hub_net
  }
  set tap_net [chain tap_$tap $from $points $tap_buffer]
  foreach iterm $iterms { $iterm connect $tap_net }
  dict set tap_cells $tap [[$tap_net getFirstOutput] getInst]
}

# FANOUT
limit_fanout $hub_net
# Clock gates and memories are few, so their taps drive them through one level of buffers at the loads,
# one level fewer than the builder's tree.
dict for {tap inst} $tap_cells {
  if {[string match *_gates $tap] || $tap eq "memories"} { limit_fanout [[$inst findITerm X] getNet] 1 }
}
dict for {name net} $junction_nets { if {$net ne "" && $name ne "hub"} { limit_fanout $net } }
puts "tree: [dict size $taps] taps, [llength $hand_placed] spine, trunk and tap cells"

join_fences
detailed_placement

# TREES BELOW THE TAPS
# The builder works below the taps only. Gated nets are listed too, or they would get no tree.
set tree_nets {}
dict for {tap inst} $tap_cells {
  if {[llength [dict get $taps $tap]] > 8 && ![string match *_gates $tap] && $tap ne "memories"} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}
set small_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *slgcp* [$master getName]]} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
  if {[matches [$inst getName] {u_clock_mux.*_clk.u_or.u_join}]} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 11} { lappend tree_nets [$net getName] } else { lappend small_clocks $net }
  }
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_size 8 \
  -sink_clustering_max_diameter $tree_cluster_diameter -max_skew $tree_max_skew -apply_ndr none -clk_nets $tree_nets

# The builder leaves a clock of a few registers without a tree, so each gets one buffer.
foreach net $small_clocks {
  set name [string map {. _} [[[$net getFirstOutput] getInst] getName]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${name}_buffer -net_name ${name}_buffered
}
puts "tree: [join_fences] tree cells joined their fence"
detailed_placement

# PORT BUDGETS
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Each tap is balanced as a whole, but behind a tap of clock gates each gate is balanced on its own, since
# the gated branches differ by up to 0.3 ns. The units are marked in the database for the route stage.
dict for {tap inst} $tap_cells {
  if {[string match *_gates $tap]} {
    foreach iterm [dict get $taps $tap] {
      set gate [$iterm getInst]
      odb::dbStringProperty_create $gate clock_unit [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
    }
  } else {
    odb::dbStringProperty_create $inst clock_unit $tap
  }
}
clock_units

for {set round 1} {$round <= 3} {incr round} {
  if {![balance tree $round]} break
  join_fences
  detailed_placement
  estimate_parasitics -placement
}
set_dont_touch [get_cells $hand_placed]

# REPAIR
# The memories ask for up to 0.9 ns of hold on their write port at the slow corner, so hold is repaired
# with a margin.
repair_timing -setup
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin
puts "tree: [place_at_loads $before_hold] hold cells moved beside their loads"
puts "tree: [join_fences] repair cells joined their fence"
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
foreach line [clock_report $reports/tree_clock.rpt $hub_pin] { puts "tree: $line" }
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/tree_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/tree_hold.rpt
report_clock_skew > $reports/tree_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/tree_electrical.rpt

stage_figures tree

save_stage
write_verilog $stage_output.v

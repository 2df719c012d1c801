source flow/read_design.tcl
set reports [file dirname $stage_output]

# CELLS
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}

# CLOCK TREE
# Nearly every register sits behind a clock gate, and the registers of one gate lie scattered among those
# of others (an input buffer entry spans 430 um). The tree builder hung three or four levels of small
# buffers behind each gate's weak output and delayed the rest of the tree to match the slowest gate, so
# the registers came 1.77 to 1.93 ns after the pin (run 59). The tree is therefore built here with the
# same levels to every sink: a leaf buffer for each group of up to eight sinks, a driver for each eight
# leaves with its gate beside it, a copy of the gate for each further eight leaves, eight-way trunk
# levels above the gates and two roots beside the pin. Ungated sinks get a buffer in the place of the gate.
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
  lrange [$iterm getAvgXY] 1 2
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

# Halves a set of pins until no part holds more than size pins, spans more than span microns or has a gap
# wider than gap microns between its pins. A gap is cut first, so that no group reaches across a memory
# or a channel, and otherwise the middle of the wider side.
proc split_by_place {iterms size span gap} {
  set places [lmap iterm $iterms { place_of $iterm }]
  set widest 0
  foreach axis {0 1} {
    set sorted [lsort -real -index 1 [lmap iterm $iterms place $places { list $iterm [lindex $place $axis] }]]
    set extent($axis) [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set width [expr {[lindex $sorted $i 1] - [lindex $sorted $i-1 1]}]
      if {$width > $widest} { lassign [list $width $axis $i] widest gap_axis gap_at }
    }
  }
  set gapped [expr {$widest > $gap * $::dbu}]
  if {!$gapped && [llength $iterms] <= $size && max($extent(0), $extent(1)) <= $span * $::dbu} { return [list $iterms] }
  set axis [expr {$gapped ? $gap_axis : ($extent(0) >= $extent(1) ? 0 : 1)}]
  set sorted [lmap pair [lsort -real -index 1 [lmap iterm $iterms place $places { list $iterm [lindex $place $axis] }]] {
    lindex $pair 0
  }]
  if {$gapped} {
    set half $gap_at
  } elseif {[llength $sorted] > $size} {
    set half [expr {int(ceil([llength $sorted] / 2.0 / $size)) * $size}]
  } else {
    set half [expr {int(ceil([llength $sorted] / 2.0))}]
  }
  concat [split_by_place [lrange $sorted 0 $half-1] $size $span $gap] \
    [split_by_place [lrange $sorted $half end] $size $span $gap]
}

proc move_to {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Hangs each group of loads on a buffer of its own in the group's middle, fed from net, and returns the
# buffers' inputs.
proc add_level {net loads master kind {span 1e6} {gap 1e6}} {
  lmap group [split_by_place $loads $::tree_fanout $span $gap] {
    set name clock_${kind}_[incr ::tree_cells]
    move_to $group [clock_buffer $name $master [middle $group] $net]
    [$::block findInst $name] findITerm A
  }
}

set root [[$block findBTerm $tree_clock] getNet]
set gate_master [[ord::get_db] findMaster $tree_gate_cell]
set tree_cells 0
set taps {}

# GATES AND THEIR COPIES
# A copy takes the gate's clock, enable and test enable, so its registers load in exactly the same cycles.
set gates [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $gate_master ? $inst : [continue]} }]
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {![llength [loads_of $gated]]} continue
  set leaves [add_level $gated [loads_of $gated] $tree_leaf leaf $tree_leaf_span $tree_gap]
  set part 0
  foreach group [split_by_place $leaves $tree_fanout $tree_driver_span $tree_gap] {
    set copy $gate
    if {$part > 0} {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$part"]
      foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set copy_net [odb::dbNet_create $block "[$gate getName]_copy${part}_clock"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      move_to $group $copy_net
      incr copies
    }
    add_level [[$copy findITerm GCLK] getNet] $group $tree_driver driver
    lassign [middle $group] x y
    $copy setLocation [expr {$x - round(5 * $dbu)}] $y
    $copy setPlacementStatus PLACED
    lappend taps [$copy findITerm CLK]
    incr part
  }
}

# UNGATED SINKS
# These are few and spread, such as spare flops, so their leaves may span as far as a driver's leaves do.
# With leaves of the usual span, 40 flops spread over the core came up to 0.3 ns before the mean.
set ungated [lmap iterm [loads_of $root] { expr {[[$iterm getInst] getMaster] eq $gate_master ? [continue] : $iterm} }]
if {[llength $ungated]} {
  set leaves [add_level $root $ungated $tree_leaf leaf $tree_leaf_span $tree_gap]
  foreach group [split_by_place $leaves $tree_fanout $tree_driver_span $tree_gap] {
    lappend taps {*}[add_level $root [add_level $root $group $tree_driver driver] $tree_gate_stand_in ungated]
  }
}

# TRUNK
set levels 0
while {[llength $taps] > $tree_fanout} {
  set span [lindex $tree_trunk_spans $levels]
  set cell [lindex $tree_trunk [expr {min($levels, [llength $tree_trunk] - 1)}]]
  set taps [add_level $root $taps $cell trunk {*}$span]
  incr levels
}

# ROOTS
# The top trunk level is shared among several buffers beside the pin. A single root drove it over 0.36 pF,
# three quarters of it wire across the core, so the far trunk buffers got the clock up to 0.18 ns after
# the near ones, and being the largest size already, their branches could not be drawn in.
lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] found pin_x pin_y
foreach group [split_by_place $taps [expr {int(ceil([llength $taps] / double($tree_roots)))}] 1e6 1e6] {
  move_to $group [clock_buffer clock_root_[incr tree_cells] $tree_root_buffer [list $pin_x $pin_y] $root]
}
detailed_placement
set_propagated_clock [all_clocks]

# BALANCE
# Branches with few or near loads come early and heavy ones late. Each trunk buffer whose registers come
# more than the tolerance before the median of the trunk buffers is made one size smaller and each one
# whose registers come as much after it one size larger; then each driver whose registers come early is
# made one size smaller, and each leaf one size smaller or larger the same way, twice, since every change
# moves the median; then the trunk once more. Below a clock gate a larger cell does not make its branch
# earlier: the gate's weak output slows by more than the larger cell gains (a larger driver, its leaves
# at buf_16 or its leaves split over a second driver each made the latest branch of release 1.4 later),
# so a late branch is drawn in at the trunk above its gate. The trunk is judged by its registers, not by
# the clock pins of its gates: in release 1.4 a trunk buffer whose gates came early was made smaller, the
# branches behind those gates came late, and its 56 registers came 1.50 to 1.55 ns after the pin, over
# the budget of 1.5 ns. No cell goes below the smallest size listed, which keeps the registers' clock slew
# inside sign-off's limit (a buf_1 leaf reached 162 ps at the typical corner).
proc arrival {pin} {
  set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene slow] : {}}]
  with_output_to_variable text { report_arrival {*}$scene -digits 4 $pin }
  if {![regexp "\\($::tree_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "tree: no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

proc sinks_below {net} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set load [$iterm getInst]
    if {[string match clock_* [$load getName]]} {
      lappend sinks {*}[sinks_below [[$load findITerm X] getNet]]
    } elseif {[$load getMaster] eq $::gate_master} {
      lappend sinks {*}[sinks_below [[$load findITerm GCLK] getNet]]
    } else {
      lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

set resized 0
foreach kind {trunk driver leaf leaf trunk} {
  estimate_parasitics -placement
  set buffers [lmap inst [$block getInsts] { expr {[string match clock_${kind}_* [$inst getName]] ? $inst : [continue]} }]
  set times [lmap inst $buffers {
    set net [[$inst findITerm X] getNet]
    set sinks [sinks_below $net]
    expr {[tcl::mathop::+ {*}[lmap pin $sinks { arrival $pin }]] / [llength $sinks]}
  }]
  set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
  foreach inst $buffers time $times {
    set size [lsearch $tree_sizes [[$inst getMaster] getName]]
    if {$time < $median - $tree_balance_tolerance && $size > 0} {
      replace_cell [get_cells [$inst getName]] [lindex $tree_sizes $size-1]
      incr resized
    } elseif {$kind ne "driver" && $time > $median + $tree_balance_tolerance && $size < [llength $tree_sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $tree_sizes $size+1]
      incr resized
    }
  }
}

# PADS
# Sizing leaves the drivers of light or near branches up to 0.3 ns before the rest, so each driver whose
# sinks come earlier than the latest tenth of the drivers gets delay cells ahead of it. A driver is never
# padded past the latest register of the tree. Judged by their mean alone, the pads took a driver whose
# sinks spread over 0.14 ns from 1.40 to 1.50 ns.
estimate_parasitics -placement
set drivers [lmap inst [$block getInsts] { expr {[string match clock_driver_* [$inst getName]] ? $inst : [continue]} }]
set times {}
set lasts {}
foreach inst $drivers {
  set arrivals [lmap pin [sinks_below [[$inst findITerm X] getNet]] { arrival $pin }]
  lappend times [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lasts [tcl::mathfunc::max {*}$arrivals]
}
set target [lindex [lsort -real $times] [expr {int(0.9 * [llength $times])}]]
set latest [tcl::mathfunc::max {*}$lasts]
set pads 0
foreach inst $drivers time $times last $lasts {
  set short [expr {min($target - $time, $latest - $last)}]
  set input [$inst findITerm A]
  foreach {master step} $tree_pads {
    while {$short > $step - $tree_balance_tolerance && $short > $tree_balance_tolerance} {
      set net [$input getNet]
      $input disconnect
      $input connect [clock_buffer clock_pad_[incr pads] $master [$inst getLocation] $net]
      set short [expr {$short - $step}]
    }
  }
}
detailed_placement
puts "tree: [llength $gates] clock gates and $copies copies, $levels trunk levels, $tree_cells buffers, $resized resized, $pads pads"

# LATENCY
estimate_parasitics -placement
set times [lsort -real [lmap pin [sinks_below $root] { arrival $pin }]]
puts [format "tree: sinks %.3f to %.3f ns after the pin, mean %.3f ns (slow corner, mid of early and late)" \
  [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]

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

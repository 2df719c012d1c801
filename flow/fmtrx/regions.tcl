# FLOORPLAN FEATURES
proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set keepout [snap [expr {$pll_side_fraction * [um [[$block getDieArea] dy]]}] 0.48]

set partition_box {}
foreach name {u_eq0 u_eq1 u_eq2 u_eq3} {
  set box [[$block findInst $name] getBBox]
  dict set partition_box $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set west_x1 [expr {[lindex [dict get $partition_box u_eq0] 0] - $partition_halo}]
set east_x0 [expr {[lindex [dict get $partition_box u_eq1] 2] + $partition_halo}]
set south_strip [list $core_y0 [expr {[lindex [dict get $partition_box u_eq0] 1] - $partition_halo}]]
set north_strip [list [expr {[lindex [dict get $partition_box u_eq2] 3] + $partition_halo}] $core_y1]

set memory_y0 $core_y1
set memory_y1 $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $top_memory_master} continue
  set memory_y0 [expr {min($memory_y0, [um [[$inst getBBox] yMin]] - $memory_halo)}]
  set memory_y1 [expr {max($memory_y1, [um [[$inst getBBox] yMax]] + $memory_halo)}]
}

# UNITS
# Registers join a region by instance name, the first pattern that matches. Strip registers and the
# regional reset copies are placed by their connections further below.
set region_units {
  front   {u_clock_mux.* u_adc_port.* u_core_reset.*}
  launch  {u_fwd_launch*}
  mac     {u_filter_bank.u_mac_array.* u_filter_bank.u_sample_store.lane_samples*}
  stores  {u_filter_bank.u_sample_store.* u_filter_bank.u_tap_store.* u_filter_bank.lane_* u_filter_bank.read_*
           u_filter_bank.tap_* u_filter_bank.fill* u_filter_bank.start_*}
  dft     {u_filter_bank.u_dft.*}
  output  {u_filter_bank.u_output_stage.* u_filter_bank.*}
  control {u_timing_loop.* u_core_ctrl.* u_ring_node.* u_ring_port.* u_ring_reset.* u_ted_land*}
  merge   {u_symbol_merge.* u_sym_land*}
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential]}
}

proc partition_pin {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::partition_master} { return $iterm }
  }
  return ""
}

# A strip register stands beside the partition pin that it drives or takes: the inputs in the middle of the
# pin edge, the timing errors at its west end and the symbols at its east end.
proc strip_region {inst} {
  foreach pin {Q D} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set iterm [partition_pin $net]
    if {$iterm eq ""} continue
    set port [[$iterm getMTerm] getName]
    set group [expr {[string match eq_sym_* $port] ? "symbols" : ([string match ted_* $port] || $port eq "clear_busy" ? "errors" : "inputs")}]
    return [list "[[$iterm getInst] getName]_$group" $iterm]
  }
  error "regions: strip register [$inst getName] reaches no partition pin"
}

# MAC LANES
# Each lane of the MAC array goes whole into one region, with the tap stage and sample registers that feed
# it: the lanes that the settings name into the box east of the keep-out, the others into the boxes beside
# the memory row. With one region for all, the placer split lanes between the two, and a lane's accumulator
# carry ran from one to the other (run 50).
proc mac_lane {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^u_filter_bank\.u_mac_array\.g_lane\[(\d+)\]\.} $plain -> lane]} { return $lane }
  if {[regexp {^u_filter_bank\.u_mac_array\.tap_stage\[(\d+)\]} $plain -> bit]} { return [expr {$bit / 16}] }
  if {[regexp {^u_filter_bank\.u_sample_store\.lane_samples\[(\d+)\]} $plain -> bit]} { return [expr {$bit / 12}] }
  return ""
}

set region_of [dict create]
set strip_pins [dict create]
set reset_copies {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set name [$inst getName]
  if {[mac_lane $name] in $mac_south_lanes} { dict set region_of $name mac_south; continue }
  if {[regexp {^u_(fwd|ret)_(data_)?eq[0-3]\.} $name]} {
    lassign [strip_region $inst] region iterm
    dict set region_of $name $region
    dict lappend strip_pins $region $iterm
    continue
  }
  if {[string match g_region_reset* $name]} { lappend reset_copies $inst; continue }
  dict for {region patterns} $region_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { dict set region_of $name $region; break }
    }
    if {[dict exists $region_of $name]} break
  }
}

# CAPTURE REGISTERS
# A register that takes a memory's read data directly is fixed in the row nearest to the pin that drives it,
# just past the memory's halo, because the read access leaves under 2 ns of the period.
proc row_span {row} {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc fix_capture {flop row x_wanted} {
  set site [[$row getSite] getWidth]
  lassign [row_span $row] row_x0 row_y0 row_x1
  set width [[$flop getMaster] getWidth]
  set x [expr {$row_x0 + int(ceil(double($x_wanted - $row_x0) / $site)) * $site}]
  set taken [expr {[dict exists $::capture_taken [$row getName]] ? [dict get $::capture_taken [$row getName]] : {}}]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x < $x1 && $x + $width > $x0} { set x [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $site)) * $site}] }
  }
  if {$x < $row_x0 || $x + $width > $row_x1 || $x - $x_wanted > 4 * $width} { return 0 }
  $flop setOrient [$row getOrient]
  $flop setLocation $x $row_y0
  $flop setPlacementStatus FIRM
  dict lappend ::capture_taken [$row getName] [list $x [expr {$x + $width}]]
  return 1
}

set capture_taken [dict create]
set captured 0
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne $top_memory_master} continue
  set box [$memory getBBox]
  set halo [expr {round($memory_halo * $dbu)}]
  set beside [lmap row [$block getRows] {
    lassign [row_span $row] x0 y0 x1 y1
    expr {$y0 >= [$box yMin] && $y1 <= [$box yMax] && $x0 >= [$box xMax] && $x0 < [$box xMax] + 2 * $halo ? $row : [continue]}
  }]
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getBBox] xMin] < [$box xMax] - $halo} { error "regions: [$memory getName] does not face east" }
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set rows [lsort -integer -index 0 [lmap row $beside { list [expr {abs([lindex [row_span $row] 1] - $pin_y)}] $row }]]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![is_register $flop]} continue
      set fixed 0
      foreach item $rows {
        if {[fix_capture $flop [lindex $item 1] [expr {[$box xMax] + $halo}]]} { set fixed 1; break }
      }
      if {!$fixed} { error "regions: no room beside [$memory getName] for [$flop getName]" }
      incr captured
    }
  }
}
puts "regions: $captured capture registers fixed beside their memory pins"

# LOGIC
# Each combinational cell goes to the region whose registers it feeds most, found by walking back from
# every register through logic. Cells that feed no register take the region of most of their neighbours.
proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {[[$driver getMaster] isBlock] || [is_register $driver]} continue
      lappend found $driver
    }
  }
  return $found
}

proc cone_votes {start region} {
  set front [list $start]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach driver [drivers $inst] {
        set name [$driver getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        dict incr ::votes [list $name $region]
        lappend next $driver
      }
    }
    set front $next
  }
}

proc majority {counts} {
  set best ""
  set most 0
  dict for {region count} $counts {
    if {$count > $most} { set best $region; set most $count }
  }
  return $best
}

set votes [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || ![dict exists $region_of [$inst getName]]} continue
  cone_votes $inst [dict get $region_of [$inst getName]]
}
set tally [dict create]
dict for {key count} $votes {
  lassign $key name region
  dict set tally $name $region $count
}
dict for {name counts} $tally { dict set region_of $name [majority $counts] }

# The scan bypass that drives the reset copies stays with the synchronizer. Walking back from every reset
# pin would give it to the region with the most reset pins.
set synchronizer [dict get $region_of [lindex [lmap inst [$block getInsts] {
  expr {[string match u_core_reset.* [$inst getName]] ? [$inst getName] : [continue]}
}] 0]]
foreach copy $reset_copies {
  foreach iterm [$copy getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![is_register [$driver getInst]]} { dict set region_of [[$driver getInst] getName] $synchronizer }
    }
  }
}

# Each reset copy joins the region that holds most of the reset pins behind it.
foreach copy $reset_copies {
  set counts [dict create]
  set front [list [[$copy findITerm Q] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_register $load] && [dict exists $region_of [$load getName]]} {
          dict incr counts [dict get $region_of [$load getName]]
        } elseif {![[$load getMaster] isBlock] && ![is_register $load]} {
          foreach out [$load getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
        }
      }
    }
    set front $next
  }
  if {![dict size $counts]} { error "regions: reset copy [$copy getName] drives no register" }
  dict set region_of [$copy getName] [majority $counts]
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $region_of $name] || [[$inst getMaster] isBlock]} continue
    set counts [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {[dict exists $region_of $neighbour]} { dict incr counts [dict get $region_of $neighbour] }
      }
    }
    if {[dict size $counts]} { dict set region_of $name [majority $counts] }
  }
}

# The mux output stage and the source buffers drive only clock pins, so nothing above ties them to the
# clock pins, and in one placement they went with the control unit, 1.5 mm away. They get their own fence.
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $clock_mux_cells {
    if {[string match $pattern $name]} { dict set region_of $name clock_mux; break }
  }
}

set region_area [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $region_of $name]} continue
  set area [master_area [$inst getMaster]]
  dict set region_area [dict get $region_of $name] \
    [expr {[dict exists $region_area [dict get $region_of $name]] ? [dict get $region_area [dict get $region_of $name]] + $area : $area}]
}

# BOXES
# West column, south to north: the clock mux output stage at the west edge beside the clock pins, with the
# mux registers, the ADC port and the core reset synchronizer east of it, between the keep-out and the
# memory row; the memory row with the stores' logic west of the last sample memory's band and the MAC array
# from that band east and east of the keep-out, because the taps enter its multipliers straight from the
# capture registers; then the DFT, the output stage, and the timing loop, registers and ring at the north
# end, each taking a share of the column in proportion to its cell area.
set boxes [dict create]
set clock_mux_x1 [expr {$core_x0 + $clock_mux_width}]
dict set boxes clock_mux [list [list $core_x0 $keepout $clock_mux_x1 $memory_y0]]
dict set boxes front [list [list $clock_mux_x1 $keepout $west_x1 $memory_y0]]

# The forward launch stands east of the last memory, at the mouth of the central channel, where its paths
# to the four partitions are shortest. The core reset synchronizer stays with the clock mux by its pin.
set memory_x1 [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $top_memory_master ? [um [[$inst getBBox] xMax]] : [continue]}
}]]
set launch_x0 [expr {$memory_x1 + $memory_halo + 40.0}]
set channel_y [expr {([lindex [dict get $partition_box u_eq0] 3] + [lindex [dict get $partition_box u_eq2] 1]) / 2}]
# It gets twice the room of its cells, for the strong buffers that drive the long wires from it.
set launch_height [expr {2 * [dict get $region_area launch] / $region_density / ($west_x1 - $launch_x0)}]
set launch_y0 [expr {$channel_y - $launch_height / 2}]
set launch_y1 [expr {$channel_y + $launch_height / 2}]
dict set boxes launch [list [list $launch_x0 $launch_y0 $west_x1 $launch_y1]]

set mac_x0 [expr {[tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[string match u_filter_bank.u_sample_store.* [$inst getName]] && [[$inst getMaster] getName] eq $top_memory_master ? [um [[$inst getBBox] xMax]] : [continue]}
}]] + $memory_halo}]
dict set boxes stores [list [list $core_x0 $memory_y0 $mac_x0 $memory_y1]]
if {[llength $mac_south_lanes]} { dict set boxes mac_south [list [list $keepout $core_y0 $west_x1 $keepout]] }
dict set boxes mac [list [list $mac_x0 $memory_y0 $west_x1 $launch_y0] [list $mac_x0 $launch_y0 $launch_x0 $launch_y1] \
  [list $mac_x0 $launch_y1 $west_x1 $memory_y1]]

set north_area 0.0
foreach region {dft output control} { set north_area [expr {$north_area + [dict get $region_area $region]}] }
set y $memory_y1
foreach region {dft output control} {
  set top [expr {$region eq "control" ? $core_y1 : $y + ($core_y1 - $memory_y1) * [dict get $region_area $region] / $north_area}]
  dict set boxes $region [list [list $core_x0 $y $west_x1 $top]]
  set y $top
}

# Strip boxes span their partition pins and grow about their middle to the area that the density allows.
proc span_box {x0 x1 y0 y1 area} {
  set width [expr {max($x1 - $x0 + 40.0, $area / $::region_density / ($y1 - $y0))}]
  set middle [expr {($x0 + $x1) / 2}]
  list [expr {$middle - $width / 2}] $y0 [expr {$middle + $width / 2}] $y1
}

dict for {region iterms} $strip_pins {
  set xs [lmap iterm $iterms { expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu} }]
  lassign [expr {[regexp {^u_eq[01]_} $region] ? $south_strip : $north_strip}] y0 y1
  dict set boxes $region [list [span_box [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $y0 $y1 [dict get $region_area $region]]]
}

# The merge sits in the east strip, centred on the sym pins.
set symbol_ys [lmap bterm [$block getBTerms] {
  if {![string match sym_* [$bterm getName]]} continue
  expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 / $dbu}
}]
set middle [expr {([tcl::mathfunc::min {*}$symbol_ys] + [tcl::mathfunc::max {*}$symbol_ys]) / 2}]
set height [expr {[dict get $region_area merge] / $region_density / ($core_x1 - $east_x0)}]
dict set boxes merge [list [list $east_x0 [expr {$middle - $height / 2}] $core_x1 [expr {$middle + $height / 2}]]]

# Box edges fall on the row and site grid, so that no cell straddles two boxes of one region.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getBBox] dy]
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
proc on_grid {value origin pitch} {
  expr {($origin + round(($value * $::dbu - $origin) / double($pitch)) * $pitch) / double($::dbu)}
}
dict for {region box_list} $boxes {
  dict set boxes $region [lmap box $box_list {
    lassign $box x0 y0 x1 y1
    list [on_grid $x0 [$core xMin] $site_width] [on_grid $y0 $row_origin $row_height] \
      [on_grid $x1 [$core xMin] $site_width] [on_grid $y1 $row_origin $row_height]
  }]
}

# A fixed capture register belongs to the box that it stands in.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || ![is_register $inst]} continue
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  dict for {region box_list} $boxes {
    foreach box $box_list {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} { dict set region_of [$inst getName] $region }
    }
  }
}

# FENCES
set groups [dict create]
dict for {region box_list} $boxes {
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType EXCLUSIVE
  foreach box $box_list {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $fence [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  dict set groups $region [odb::dbGroup_create $fence $region]
}
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $region_of $name]} {
    [dict get $groups [dict get $region_of $name]] addInst $inst
  } elseif {![[$inst getMaster] isBlock]} {
    incr free
  }
}

foreach region [lsort [dict keys $boxes]] {
  set area 0.0
  foreach inst [[dict get $groups $region] getInsts] { set area [expr {$area + [master_area [$inst getMaster]]}] }
  set room 0.0
  foreach box [dict get $boxes $region] {
    lassign $box x0 y0 x1 y1
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  puts [format "regions: %-16s %6d cells %9.0f um2 in %9.0f um2 (%4.1f%%) %s" $region \
    [llength [[dict get $groups $region] getInsts]] $area $room [expr {100 * $area / $room}] [join [lmap box [dict get $boxes $region] { format "{%.0f %.0f %.0f %.0f}" {*}$box }]]]
}
puts "regions: $free cells free"

# Cells that repair puts inside a fence join it, so that legalization keeps them there.
source flow/fmtrx/fences.tcl

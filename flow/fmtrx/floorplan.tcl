source flow/read_design.tcl

# PARTITION SIZE
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions [$inst getName] }
}
set partitions [lsort $partitions]
if {$partitions ne {u_eq0 u_eq1 u_eq2 u_eq3}} { error "floorplan: partitions found: $partitions" }
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# DIE
# The width is the west column, the two partition columns, the vertical channel and the east strip. The
# height follows from the aspect ratio, and the north and south strips share what the partition rows and
# the central channel leave of it.
set die_width [snap [expr {$west_column_width + 2 * $partition_width + $channel_width + $east_strip_width + $core_margin}] 0.48]
set die_height [snap [expr {$die_width / $die_aspect}] 3.78]
set die_width [snap [expr {$die_aspect * $die_height}] 0.48]
set strip_width [expr {floor(($die_height - 2 * $partition_height - $channel_width - 2 * $core_margin) / 2 / 0.01) * 0.01}]
set west_width [expr {$die_width - 2 * $partition_width - $channel_width - $east_strip_width - $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
foreach layer $track_grid {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um, west column %.2f um, strips %.2f um" \
  $die_width $die_height $partition_width $partition_height $west_width $strip_width]

# PLL KEEP-OUT
# No cell and no wire of this block, supply included, may enter the square at the south-west corner.
set keepout [snap [expr {$pll_side_fraction * $die_height}] 0.48]
set keepout_dbu [expr {round($keepout * $dbu)}]
odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer 0 0 $keepout_dbu $keepout_dbu
}

# The power grid leaves out the lower rail of the first row above the keep-out west of its edge, because
# that rail would stand 0.14 um from the obstruction. A cell there would miss its supply, so that part of
# the row is blocked.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_dbu && [$box yMin] < $keepout_dbu + [$box dy] && [$box xMin] < $keepout_dbu} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] $keepout_dbu [$box yMax]
  }
}

# PARTITIONS
# South row upright, north row mirrored, so that every partition's data edge faces its strip and its clock
# pin faces the central channel.
set east_x [expr {$die_width - $core_margin - $east_strip_width - $partition_width}]
set west_x [expr {$east_x - $channel_width - $partition_width}]
set south_y [expr {$core_margin + $strip_width}]
set north_y [expr {$south_y + $partition_height + $channel_width}]
foreach {name x y orient} [list u_eq0 $west_x $south_y R0 u_eq1 $east_x $south_y R0 \
                                u_eq2 $west_x $north_y MX u_eq3 $east_x $north_y MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# TOP MEMORIES
# The five memories stand upright in a row across the west column, just north of the clock mux. R90 turns
# each pin edge to the east, where a capture band holds the read registers before the next memory.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top_memory_master} { lappend memories [$inst getName] }
}
set memories [lsort $memories]
set memory_master [[ord::get_db] findMaster $top_memory_master]
set memory_width [expr {double([$memory_master getHeight]) / $dbu}]
set row_y [snap [expr {$keepout + $memory_row_lift}] 3.78]
set pitch [expr {($west_x - $core_margin - $channel_width) / [llength $memories]}]
if {$pitch < $memory_width + $memory_band} { error "floorplan: the west column is too narrow for the memory row" }
set x [expr {$core_margin + $memory_halo}]
foreach name $memories {
  place_macro -macro_name $name -location [list [snap $x 0.48] $row_y] -orientation R90 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $pitch}]
}

# HALOS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set halo [expr {round(([$master getName] eq $partition_master ? $partition_halo : $memory_halo) * $dbu)}]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# CHANNEL MOUTH
# The forward strip's nets to the two west partitions and the spine enter the central channel at its west
# end. Repair buffers there take the tracks that those nets need, so no cell is placed in the mouth.
set mouth_dbu [expr {round($channel_mouth_length * $dbu)}]
odb::dbBlockage_create $block [expr {round($west_x * $dbu)}] [expr {round(($south_y + $partition_height) * $dbu)}] \
  [expr {round($west_x * $dbu) + $mouth_dbu}] [expr {round($north_y * $dbu)}]

# PINS
proc ports_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $name; break }
    }
  }
  lsort -dictionary $found
}

proc place_column {names x first_y} {
  set y $first_y
  foreach name $names {
    place_pin -pin_name $name -layer $::side_pin_layer -location [list $x $y] -pin_size $::pin_size_side \
      -force_to_die_boundary
    set y [expr {$y + $::pin_pitch}]
  }
}

proc place_row {names first_x y} {
  set x $first_x
  foreach name $names {
    place_pin -pin_name $name -layer $::north_pin_layer -location [list $x $y] -pin_size $::pin_size_north \
      -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
}

# West edge: the PLL clocks just north of the keep-out, beside the clock mux, then the reset and the ADC.
place_column {clk_plc clk_tp clk_scan} 0 [snap [expr {$keepout + 10}] 0.42]
place_column [concat rst_core_n [ports_matching {adc_valid adc_sample*}]] 0 [snap [expr {$keepout + 40}] 0.42]

# East edge: the symbols, in the middle of the east strip where the merge sits.
set symbols [ports_matching {sym_valid sym_ready sym_index* sym_i* sym_q*}]
place_column $symbols $die_width [snap [expr {($die_height - [llength $symbols] * $pin_pitch) / 2}] 0.42]

# North edge: the ring over the north end of the west column, the test ports over the north strip.
set ring [concat clk_ring rst_ring_n [ports_matching {ring_in_*}] [ports_matching {ring_out_*}]]
place_row $ring [snap [expr {$core_margin + 20}] 0.48] $die_height
set test [ports_matching {scan_mode scan_en scan_in* scan_out*}]
place_row $test [snap [expr {$west_x + 40}] 0.48] $die_height

set placed [llength [concat clk_plc clk_tp clk_scan rst_core_n [ports_matching {adc_*}] $symbols $ring $test]]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have a place"
}

save_stage

source flow/read_design.tcl

# MEASURED AREA
# Flops count at the size of their scan partner, because the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_partner $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_partner $name]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# CORE AND DIE
set core_area [expr {($cell_area * (1.0 + $later_cell_growth) + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $core_aspect)}] 3.78]
set core_width [snap [expr {$core_area / $core_height}] 0.48]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
foreach layer $track_grid {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# TAP MEMORIES
# The two memories face each other across the tap datapath: the lower one mirrored so that its pin edge
# looks up, the upper one upright so that its pin edge looks down. Neither touches the pin edges of the die.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} { lappend memories [$inst getName] }
}
set memories [lsort $memories]
if {[llength $memories] != 2} { error "floorplan: expected two $memory_master, found [llength $memories]" }
set memory [$block findInst [lindex $memories 0]]
set memory_width [expr {double([[$memory getMaster] getWidth]) / $dbu}]
set memory_height [expr {double([[$memory getMaster] getHeight]) / $dbu}]
set stack_height [expr {2 * $memory_height + $memory_gap}]
set memory_x [expr {$core_margin + [snap [expr {($core_width - $memory_width) / 2}] 0.48]}]
set lower_y [expr {$core_margin + [snap [expr {($core_height - $stack_height) / 2}] 3.78]}]
set upper_y [expr {$core_margin + [snap [expr {$lower_y - $core_margin + $memory_height + $memory_gap}] 3.78]}]
place_macro -macro_name [lindex $memories 0] -location [list $memory_x $lower_y] -orientation MX -exact
place_macro -macro_name [lindex $memories 1] -location [list $memory_x $upper_y] -orientation R0 -exact
foreach name $memories {
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($memory_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  [$block findInst $name] setPlacementStatus FIRM
}

# The columns beside the short ends of the memories carry every wire between the north, the middle and the
# south of the core, so cells there are placed at reduced density to keep room for the router.
foreach name $memories {
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($memory_halo * $dbu)}]
  set side [expr {round($memory_side_width * $dbu)}]
  foreach {left right} [list [expr {[$box xMin] - $halo - $side}] [expr {[$box xMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box xMax] + $halo + $side}]] {
    set column [odb::dbBlockage_create $block $left [expr {[$box yMin] - $halo}] $right [expr {[$box yMax] + $halo}]]
    $column setMaxDensity $memory_side_density
  }
}

# PINS
# Data pins sit on the south edge, which faces the strip: timing errors and status go back west to the
# loop and control, samples and settings arrive from the west, symbols leave east for the merge.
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

proc place_row {names first_x y} {
  set x $first_x
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x [expr {$y + [lindex $::pin_size 1] / 2}]] -pin_size $::pin_size -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
}

set west_outputs [ports_matching {ted_valid ted_sum* clear_busy}]
set strip_inputs [ports_matching {rst_n eq_index* round_start tl_step* tl_mu* cfg_* sub_valid sub_index* sub_i* sub_q*}]
set test_ports [ports_matching {scan_mode scan_en scan_in* scan_out*}]
set east_outputs [ports_matching {eq_sym_*}]
set middle [concat $strip_inputs $test_ports]
set middle_span [expr {([llength $middle] - 1) * $pin_pitch}]
set east_span [expr {([llength $east_outputs] - 1) * $pin_pitch}]
place_row $west_outputs [snap [expr {$core_margin + 20}] 0.48] 0
place_row $middle [snap [expr {($die_width - $middle_span) / 2}] 0.48] 0
place_row $east_outputs [snap [expr {$die_width - $core_margin - 20 - $east_span}] 0.48] 0

# The clock pin is in the middle of the north edge, which faces the central channel and its trunk.
place_pin -pin_name clk_core -layer $pin_layer -location [list [snap [expr {$die_width / 2}] 0.48] $die_height] \
  -pin_size $pin_size -force_to_die_boundary

set placed [llength [concat $west_outputs $middle $east_outputs clk_core]]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports have a place"
}

save_stage

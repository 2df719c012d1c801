source flow/read_design.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

# CORE GRID
# TopMetal2 straps cover the die and are the block's supply pins. Metal1 rails rise to TopMetal1 straps in
# the top's own regions, which the partitions' TopMetal1 and the keep-out interrupt.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch \
  -offset [expr {$top1_strap_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch \
  -offset [expr {$top2_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition brings its own grid up to its TopMetal1 pins, so the top only drops vias onto them.
define_pdn_grid -name partitions -macro -cells $partition_master -halo $partition_halo
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# TOP MEMORIES
# Turned upright, a memory's Metal4 supply stripes run parallel to Metal5, so each memory gets TopMetal1
# straps of its own inside the windows of its supply pins, measured here from the pins of the cell.
proc pin_window {master pin} {
  # Most stripes of a pin share one span from the pin edge; a few run the whole depth.
  set spans {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal4"} continue
      dict incr spans [list [$box yMin] [$box yMax]]
    }
  }
  set common [lindex [lsort -integer -decreasing -stride 2 -index 1 $spans] 0]
  lmap edge $common { expr {double($edge) / $::dbu} }
}

set memory_master [[ord::get_db] findMaster $top_memory_master]
set memory_depth [expr {double([$memory_master getHeight]) / $dbu}]
lassign [pin_window $memory_master VDD!] vdd_low vdd_high
lassign [pin_window $memory_master VDDARRAY!] array_low array_high
puts [format "pdn: memory VDD window %.1f to %.1f um, VDDARRAY window %.1f to %.1f um from the pin edge" \
  $vdd_low $vdd_high $array_low $array_high]

# R90 puts the pin edge (y = 0 in the cell) at the east side, so a strap at a distance d from the pin edge
# starts at depth - d - width / 2 from the west side. VDD and VSS share the VDD window, VDDARRAY has its own.
proc strap_offset {distance} { expr {round(($::memory_depth - $distance - $::memory_top1_width / 2) / 0.01) * 0.01} }
set vdd_strap_x [strap_offset [expr {$vdd_low + 0.25 * ($vdd_high - $vdd_low)}]]
set vss_strap_x [strap_offset [expr {$vdd_low + 0.75 * ($vdd_high - $vdd_low)}]]
set array_strap_x [strap_offset [expr {($array_low + $array_high) / 2}]]

define_pdn_grid -name memories -macro -cells $top_memory_master -halo $memory_halo
add_pdn_stripe -grid memories -layer TopMetal1 -width $memory_top1_width -nets VDD -number_of_straps 1 \
  -pitch $memory_depth -offset $vdd_strap_x
add_pdn_stripe -grid memories -layer TopMetal1 -width $memory_top1_width -nets VSS -number_of_straps 1 \
  -pitch $memory_depth -offset $vss_strap_x
add_pdn_stripe -grid memories -layer TopMetal1 -width $memory_top1_width -nets VDD -number_of_straps 1 \
  -pitch $memory_depth -offset $array_strap_x
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}

pdngen

save_stage

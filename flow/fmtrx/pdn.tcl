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

# BAND STRAPS
# The strap along the keep-out's north edge stops at the keep-out's east side, and the grid builder fills
# the band between the keep-out and the memory row with two short straps of its own, 4.5 um apart, where
# TM2.bR wants 5 um for lines this wide. The band needs both, so the upper one moves up, with its vias
# onto the upright TopMetal1 straps below it and its pin shape.
proc strap_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend boxes $box
    }
  }
  return $boxes
}

proc overlap {a0 a1 b0 b1} { expr {min($a1, $b1) - max($a0, $b0)} }

proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return $via
}

proc move_up {strap distance} {
  set swire [$strap getSWire]
  lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x0 y0 x1 y1
  set vias {}
  foreach box [$swire getWires] {
    if {![$box isVia] || [[[via_of $box] getTopLayer] getName] ne "TopMetal2"} continue
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
    lappend vias [list [via_of $box] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$box getWireShapeType]]
    odb::dbSBox_destroy $box
  }
  set layer [$strap getTechLayer]
  set shape [$strap getWireShapeType]
  # The strap is also a supply pin of the block, whose shape moves with it.
  foreach bterm [[$swire getNet] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      set found 0
      foreach box [$bpin getBoxes] {
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $layer && $coords eq [list $x0 $y0 $x1 $y1]} {
          set coords [list $x0 [expr {$y0 + $distance}] $x1 [expr {$y1 + $distance}]]
          set found 1
        }
        lappend shapes [list [$box getTechLayer] {*}$coords]
      }
      if {!$found} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set moved_pin [odb::dbBPin_create $bterm]
      foreach pin_shape $shapes { odb::dbBox_create $moved_pin {*}$pin_shape }
      $moved_pin setPlacementStatus $status
      incr ::moved_pins
    }
  }
  odb::dbSBox_destroy $strap
  odb::dbSBox_create $swire $layer $x0 [expr {$y0 + $distance}] $x1 [expr {$y1 + $distance}] $shape
  foreach entry $vias {
    lassign $entry via x y type
    odb::dbSBox_create $swire $via $x [expr {$y + $distance}] $type
  }
  return [llength $vias]
}

set wide [expr {round(2.5 * $dbu)}]
set spacing [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
set band_strap_length [expr {round($pll_keepout_band * $dbu)}]
set grid [expr {round(0.01 * $dbu)}]
set moved_pins 0
# The central channel gets short straps of the grid builder's too, where the partitions' grids leave the
# core's TopMetal1 straps apart, and with the outline of release 1.3 three of them lay 4.4 um from a full
# strap (TM2.bR in sign-off's DRC). A short strap that lies too near a full one moves away from it.
foreach first [strap_boxes [$block findNet VDD]] {
  foreach second [strap_boxes [$block findNet VSS]] {
    if {[$first getDY] <= $wide && [$second getDY] <= $wide} continue
    if {min([$first getDX], [$second getDX]) > $band_strap_length} continue
    set gap [expr {-[overlap [$first yMin] [$first yMax] [$second yMin] [$second yMax]]}]
    if {$gap < 0 || $gap >= $spacing || [overlap [$first xMin] [$first xMax] [$second xMin] [$second xMax]] <= $run} continue
    set upper [expr {[$first yMin] > [$second yMin] ? $first : $second}]
    set lower [expr {$upper eq $first ? $second : $first}]
    set distance [expr {(($spacing - $gap + $grid - 1) / $grid) * $grid}]
    set strap $upper
    if {[$upper getDX] > $band_strap_length} {
      set strap $lower
      set distance [expr {-$distance}]
    }
    set name [[[$strap getSWire] getNet] getName]
    set at [expr {([$strap yMin] + [$strap yMax]) / 2.0 / $dbu}]
    set moved [move_up $strap $distance]
    puts [format "pdn: %s short strap at y = %.2f um moved %.2f um with %d vias and %d pin, %.2f um from the next strap before" \
      $name $at [expr {$distance / double($dbu)}] $moved $moved_pins [expr {$gap / double($dbu)}]]
    if {$strap eq $first} break
  }
}

save_stage

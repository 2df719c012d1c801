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

# ADDED STRAPS
# The grid builder stacks the TopMetal2 straps that it adds where blocks cut the core's TopMetal1 straps
# short on tracks at the technology LEF's 2 um spacing, while the kit wants 5 um beside a line wider than
# 5 um over a run of 50 um (TM2.bR). Each added strap therefore moves up, lowest first, until it clears
# every strap below it, and one that then crowds a strap above stops the stage.
proc strap_boxes {} {
  set boxes {}
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc overlap {a0 a1 b0 b1} { expr {min($a1, $b1) - max($a0, $b0)} }

# Straps of the grid's own pitch and width, at y = core + (k + 1) x half the pitch.
proc grid_strap {box} {
  set middle [expr {([$box yMin] + [$box yMax]) / 2 - [[$::block getCoreArea] yMin]}]
  set half_pitch [expr {round($::top2_strap_pitch / 2 * $::dbu)}]
  expr {[$box getDY] == round($::top2_strap_width * $::dbu) && $middle % $half_pitch == 0}
}

# The spacing that two parallel straps need, or "" where they do not face each other.
proc needed_gap {a b} {
  if {[overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]] <= round(50.0 * $::dbu)} { return "" }
  expr {max([$a getDY], [$b getDY]) > round(5.0 * $::dbu) ? round(5.0 * $::dbu) : round(2.0 * $::dbu)}
}

proc net_of {box} { [[$box getSWire] getNet] getName }

proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return $via
}

# A moved via can leave the end of the TopMetal1 strap under it, which then grows to cover it.
proc cover_via {via_box} {
  foreach part [$via_box getViaBoxes] {
    if {[[$part getTechLayer] getName] ne "TopMetal1"} continue
    foreach box [concat {*}[lmap swire [[[$via_box getSWire] getNet] getSWires] { $swire getWires }]] {
      if {[$box isVia] || [$box getTechLayer] ne [$part getTechLayer]} continue
      if {[$box xMin] > [$part xMin] || [$box xMax] < [$part xMax]} continue
      if {[overlap [$box yMin] [$box yMax] [$part yMin] [$part yMax]] <= 0} continue
      if {[$box yMin] <= [$part yMin] && [$box yMax] >= [$part yMax]} return
      set y0 [expr {min([$box yMin], [$part yMin])}]
      set y1 [expr {max([$box yMax], [$part yMax])}]
      lassign [list [$box getSWire] [$box getTechLayer] [$box xMin] [$box xMax] [$box getWireShapeType]] swire layer x0 x1 shape
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      incr ::grown_straps
      return
    }
  }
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
    cover_via [odb::dbSBox_create $swire $via $x [expr {$y + $distance}] $type]
  }
  return [llength $vias]
}

# How far the lowest added strap that stands too near a strap below it must move, as {strap distance}.
proc crowded_strap {} {
  set boxes [strap_boxes]
  set added [lmap box $boxes { expr {[grid_strap $box] ? [continue] : $box} }]
  foreach strap [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $added] {
    set distance 0
    foreach other $boxes {
      if {$other eq $strap || [$other yMin] >= [$strap yMin]} continue
      set gap [needed_gap $strap $other]
      if {$gap eq "" || ([$other yMax] >= [$strap yMin] && [net_of $other] eq [net_of $strap])} continue
      set distance [expr {max($distance, [$other yMax] + $gap - [$strap yMin])}]
    }
    if {$distance > 0} { return [list $strap $distance] }
  }
  return {}
}

set moved_pins 0
set grown_straps 0
while {[llength [set crowded [crowded_strap]]]} {
  lassign $crowded strap distance
  set name [net_of $strap]
  set at [expr {([$strap yMin] + [$strap yMax]) / 2.0 / $dbu}]
  set length [expr {[$strap getDX] / double($dbu)}]
  set moved [move_up $strap $distance]
  puts [format "pdn: %s strap of %.2f um at y = %.2f um moved up %.2f um with %d vias" \
    $name $length $at [expr {$distance / double($dbu)}] $moved]
}
puts "pdn: $moved_pins pin shapes moved, $grown_straps TopMetal1 straps lengthened under moved vias"

set crowding {}
set boxes [strap_boxes]
foreach first $boxes {
  foreach second $boxes {
    if {$first eq $second || [$first yMin] > [$second yMin]} continue
    set gap [needed_gap $first $second]
    set apart [expr {[$second yMin] - [$first yMax]}]
    if {$gap eq "" || $apart >= $gap || ($apart <= 0 && [net_of $first] eq [net_of $second])} continue
    lappend crowding [format "%s at y = %.2f and %s at y = %.2f um, %.2f um apart" [net_of $first] \
      [expr {([$first yMin] + [$first yMax]) / 2.0 / $dbu}] [net_of $second] \
      [expr {([$second yMin] + [$second yMax]) / 2.0 / $dbu}] [expr {$apart / double($dbu)}]]
  }
}
if {[llength $crowding]} { error "pdn: TopMetal2 straps too close: [join $crowding {; }]" }

save_stage

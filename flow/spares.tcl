# SPARE GROUPS
# Each group is a tie cell and the gates whose inputs it holds low, a tie-high cell among them. One group
# stands beside each spare flop, and spare_groups more are spread over each fence in proportion to its
# cells, or over the core outside the macros where a level has no fences. Every fence gets at least one.
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_gates {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_2 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1
  sg13g2_buf_2 sg13g2_tiehi}

set tie_master [[ord::get_db] findMaster $spare_tie]
set gate_masters [lmap name $spare_gates { [ord::get_db] findMaster $name }]
if {$tie_master eq "NULL" || "NULL" in $gate_masters} { error "spares: a spare cell master is missing" }

# Points of a two-dimensional Halton sequence, so that any number of groups spreads evenly.
proc halton {index base} {
  set value 0.0
  set fraction [expr {1.0 / $base}]
  while {$index > 0} {
    set value [expr {$value + ($index % $base) * $fraction}]
    set index [expr {$index / $base}]
    set fraction [expr {$fraction / $base}]
  }
  return $value
}

# AREAS
# {group boxes cells} for each fence, or one entry over the core without a group.
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($spare_macro_clearance * $dbu)}]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set areas {}
foreach fence [$block getRegions] {
  set group [lindex [$fence getGroups] 0]
  set boxes [lmap box [$fence getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  lappend areas [list $group $boxes [llength [$group getInsts]]]
}
if {![llength $areas]} {
  set core [$block getCoreArea]
  set cells [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : 1} }]]
  lappend areas [list NULL [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] $cells]
}
set total_cells [tcl::mathop::+ {*}[lmap area $areas { lindex $area 2 }]]

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

proc spare_group {x y group} {
  set name spare_$::placed
  set net [odb::dbNet_create $::block ${name}_low]
  $net setSigType SIGNAL
  set cells_here [list [odb::dbInst_create $::block $::tie_master ${name}_tie]]
  [[lindex $cells_here 0] findITerm $::spare_tie_pin] connect $net
  foreach master $::gate_masters {
    set inst [odb::dbInst_create $::block $master ${name}_[string range [$master getName] 7 end]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    lappend cells_here $inst
  }
  foreach inst $cells_here {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    if {$group ne "NULL"} { $group addInst $inst }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  $net setDoNotTouch 1
  incr ::placed
}

# PLACEMENT
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getBBox] dy]
set core [$block getCoreArea]
set placed 0

# A group stands beside each spare flop, so that a fix that takes a flop finds its gates at hand.
set beside_flops 0
set flop_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_flop_* [$inst getName]] || [[$inst getMaster] getName] ne $spare_flop_cell} continue
  lassign [$inst getLocation] x y
  spare_group [expr {$x + [[$inst getMaster] getWidth]}] $y [$inst getGroup]
  dict incr flop_groups [$inst getGroup]
  incr beside_flops
}

set index 0
foreach area $areas {
  lassign $area group boxes cells
  # A fence that has a group beside a spare flop needs no group of its own.
  set least [expr {[dict exists $flop_groups $group] ? 0 : 1}]
  set count [expr {max($least, round(double($spare_groups) * $cells / $total_cells))}]
  set box_areas [lmap box $boxes { lassign $box x0 y0 x1 y1; expr {double($x1 - $x0) * ($y1 - $y0)} }]
  set room [tcl::mathop::+ {*}$box_areas]
  for {set n 0} {$n < $count} {incr n} {
    # A point that falls on a macro is drawn again from the next index.
    for {set tries 0} {$tries < 100} {incr tries} {
      incr index
      set share [expr {(($n + [halton $index 5]) / $count) * $room}]
      set chosen [lindex $boxes end]
      foreach box $boxes box_area $box_areas {
        if {$share < $box_area} { set chosen $box; break }
        set share [expr {$share - $box_area}]
      }
      lassign $chosen x0 y0 x1 y1
      set x [expr {round($x0 + [halton $index 2] * ($x1 - $x0 - 12 * $site_width))}]
      set y [expr {round($y0 + [halton $index 3] * ($y1 - $y0 - $row_height))}]
      if {![inside_macro $x $y]} break
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

    spare_group $x $y $group
  }
}
puts "spares: $placed groups of [llength $spare_gates] gates and a tie cell, [expr {$placed * (1 + [llength $spare_gates])}] cells, $beside_flops beside spare flops and the rest over [llength $areas] areas"

proc fence_of {x y} {
  foreach fence [$::block getRegions] {
    foreach box [$fence getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$fence getGroups] 0]
      }
    }
  }
  return NULL
}

# A cell that a repair adds for the memory pins alone, a tie or hold cell, can stand outside every fence,
# and legalization then took it into the mouth of the central channel, whose routes overflowed with the
# wires back to the memory row. Such a cell goes beside its pins first.
proc memory_stray {inst} {
  if {[$inst getGroup] ne "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} { return 0 }
  set box [$inst getBBox]
  if {[fence_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ne "NULL"} { return 0 }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      if {[[[$load getInst] getMaster] getName] ne $::top_memory_master} { return 0 }
      incr loads
    }
  }
  expr {$loads > 0}
}

# Cells put in by hand or by the tree builder join the fence that they stand in, because legalization
# moves a cell without a group out of every exclusive region, and the whole west column is fenced.
proc join_fences {} {
  set strays [lmap inst [$::block getInsts] { expr {[memory_stray $inst] ? $inst : [continue]} }]
  set joined [expr {[llength $strays] ? [place_pass $strays] : 0}]
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set group [fence_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$group ne "NULL"} { $group addInst $inst; incr joined }
  }
  return $joined
}

proc instance_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] { dict set names [$inst getName] 1 }
  return $names
}

# Hold repair puts its buffers by the driver, which for the memory inputs lies at the mouth of the central
# channel, outside every fence, and legalization then left them there, 700 um from the pin they delay and
# over the slew limit. Each new cell goes among its loads and joins the fence there, in a few passes so that
# a chain of them follows its last cell.
proc place_at_loads {before {masters *}} {
  set added [lmap inst [$::block getInsts] {
    expr {[dict exists $before [$inst getName]] || ![string match $masters [[$inst getMaster] getName]] ? [continue] : $inst}
  }]
  for {set pass 0} {$pass < 4} {incr pass} { set moved [place_pass $added] }
  return $moved
}

# A buffer of the placement or the repair that stands far from every pin of its nets, such as one on the
# scan enable at the merge that the timing-driven placement put in the control fence 2,700 um away (its
# input slew 2.98 ns at sign-off), goes back to its loads. Port buffers stay at their ports.
proc place_strays {distance} {
  set strays {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set near {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      if {[llength [[$iterm getNet] getBTerms]]} { set near {}; break }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [load_xy $other] x y
        lappend near [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      }
    }
    if {[llength $near] && [tcl::mathfunc::min {*}$near] > $distance * $::dbu} { lappend strays $inst }
  }
  for {set pass 0} {$pass < 4} {incr pass} { place_pass $strays }
  llength $strays
}

# Where a load is a pin inside a memory or partition, legalization would move the cell to any free site
# of the fence, in one run 600 um away, so the pin counts as standing just past the halo of the nearest edge.
proc load_xy {load} {
  set box [$load getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![[[$load getInst] getMaster] isBlock]} { return [list $x $y] }
  set outline [[$load getInst] getBBox]
  set margin [expr {round(($::memory_halo + 2.0) * $::dbu)}]
  set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$outline xMin] - $margin}] }
    1 { set x [expr {[$outline xMax] + $margin}] }
    2 { set y [expr {[$outline yMin] - $margin}] }
    3 { set y [expr {[$outline yMax] + $margin}] }
  }
  return [list $x $y]
}

# A cell with several loads, such as the data input shared by three memories, goes to their middle.
proc place_pass {added} {
  set moved 0
  foreach inst $added {
    if {[[$inst getMaster] isBlock]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set loads [lmap iterm [[$output getNet] getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
    if {![llength $loads]} continue
    set places [lmap load $loads { load_xy $load }]
    set x [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places]))}]
    set group [fence_of $x $y]
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    if {$group ne "NULL"} { $group addInst $inst }
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}

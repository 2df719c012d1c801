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

# Cells put in by hand or by the tree builder join the fence that they stand in, because legalization
# moves a cell without a group out of every exclusive region, and the whole west column is fenced.
proc join_fences {} {
  set joined 0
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
# over the slew limit. Each new cell goes beside its first load and joins the fence there, in a few passes
# so that a chain of them follows its last cell.
proc place_at_loads {before} {
  set added [lmap inst [$::block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]
  for {set pass 0} {$pass < 4} {incr pass} { set moved [place_pass $added] }
  return $moved
}

proc place_pass {added} {
  set moved 0
  foreach inst $added {
    if {[[$inst getMaster] isBlock]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set load [lindex [lmap iterm [[$output getNet] getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }] 0]
    if {$load eq ""} continue
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group [fence_of $x $y]
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    if {$group ne "NULL"} { $group addInst $inst }
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}

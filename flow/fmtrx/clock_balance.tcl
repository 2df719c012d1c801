proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { expr {double($value) / $::dbu} }

proc clear_of_blocks {x y} {
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set halo [expr {[$master getName] eq $::partition_master ? $::partition_halo : $::memory_halo}]
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $halo - 2}]
    set x1 [expr {[um [$box xMax]] + $halo + 2}]
    if {$x > $x0 && $x < $x1 && $y > [um [$box yMin]] - $halo && $y < [um [$box yMax]] + $halo} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  list $x $y
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lassign [clear_of_blocks $x $y] x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::hand_placed $name
  return $net
}

# Buffers along a path of points in um, one every spine_step and one at its end, which is of the given master.
proc chain {prefix input points last_master} {
  set positions {}
  set walked 0.0
  set next $::spine_step
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next < $walked + $length} {
      set share [expr {($next - $walked) / $length}]
      lappend positions [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set next [expr {$next + $::spine_step}]
    }
    set walked [expr {$walked + $length}]
  }
  set end [lindex $points end]
  if {[llength $positions] && $walked - ($next - $::spine_step) < $::spine_step / 2} {
    set positions [lrange $positions 0 end-1]
  }
  set net $input
  set index 0
  foreach position $positions {
    set net [new_cell ${prefix}_[incr index] $::spine_buffer {*}$position $net]
  }
  new_cell $prefix $last_master {*}$end $net
}

# Delay elements before a pin, taken greedily from tree_delays until the rest is within the tolerance.
proc pad_before {prefix iterm delay} {
  set inst [$iterm getInst]
  set cell [get_cells [$inst getName]]
  unset_dont_touch $cell
  lassign [$inst getLocation] x y
  set added 0.0
  set index 0
  foreach {master step} $::tree_delays {
    while {$delay - $added > $step - $::tree_tolerance && $delay - $added > $::tree_tolerance} {
      set input [$iterm getNet]
      $iterm disconnect
      set net [new_cell ${prefix}_[incr ::pad_count] $master [um $x] [um $y] $input]
      $iterm connect $net
      set added [expr {$added + $step}]
    }
  }
  set_dont_touch $cell
  return $added
}

# UNITS
# The spine ends at the hub, the cell named spine. A unit is a tap, padded before its input, or a clock gate
# behind a gate tap, padded before its clock pin.
set hand_placed {}
set pad_count 0
set hub_pin spine/X
lassign [split $clock_root_pin /] root_name root_port
set root_iterm [[$block findInst $root_name] findITerm $root_port]
set root_net [$root_iterm getNet]

proc spine_first {} {
  lindex [lmap iterm [$::root_net getITerms] { expr {$iterm eq $::root_iterm ? [continue] : $iterm} }] 0
}

proc clock_units {} {
  set ::units [dict create]
  foreach inst [$::block getInsts] {
    set property [odb::dbStringProperty_find $inst clock_unit]
    if {$property eq "NULL"} continue
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
      dict set ::units [$property getValue] [list [$inst findITerm CLK] [$inst findITerm GCLK]]
    } else {
      dict set ::units [$property getValue] [list [$inst findITerm A] [$inst findITerm X]]
    }
  }
}

proc unit_branch {unit} {
  set sinks [clock_sinks [lindex [dict get $::units $unit] 1]]
  set every [expr {max(1, [llength $sinks] / 48)}]
  set mids {}
  for {set i 0} {$i < [llength $sinks]} {incr i $every} {
    set times [sink_times [lindex $sinks $i]]
    if {[llength $times]} { lappend mids [mid $times] }
  }
  expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}
}

# Each unit's branch is measured below the hub. The spine gets the delay that brings the longest branch to
# the target, and every other unit a pad up to the longest branch, plus its own extra where the settings
# give one. Delay is only ever added.
proc balance {stage round} {
  update_root
  set hub [expr {[mid [arrival $::hub_pin]] - [mid $::root_times]}]
  set branches [dict create]
  # A unit with an extra counts as that much shorter, so that it ends up later by the extra.
  dict for {unit pins} $::units {
    set extra [expr {[dict exists $::tree_unit_extra $unit] ? [dict get $::tree_unit_extra $unit] : 0.0}]
    dict set branches $unit [expr {[unit_branch $unit] - $hub - $extra}]
  }
  set longest [tcl::mathfunc::max {*}[dict values $branches]]
  set out [open $::reports/${stage}_balance_$round.rpt w]
  foreach {unit branch} [lsort -stride 2 -index 1 -real -decreasing $branches] { puts $out [format "%-50s %.3f" $unit $branch] }
  close $out
  set spine_pad [expr {$::tree_target - $longest - $hub}]
  puts [format "%s: balance %d, hub %.3f ns, branches %.3f to %.3f ns, spine short by %.3f ns" $stage $round $hub \
    [tcl::mathfunc::min {*}[dict values $branches]] $longest $spine_pad]
  set padded 0
  if {$spine_pad > $::tree_tolerance} {
    pad_before ${stage}_spine_delay [spine_first] $spine_pad
    incr padded
  }
  dict for {unit branch} $branches {
    set short [expr {$longest - $branch}]
    if {$short > $::tree_tolerance} {
      pad_before ${stage}_pad_${unit} [lindex [dict get $::units $unit] 0] $short
      incr padded
    }
  }
  return $padded
}

# SPARE FLOPS
# Each fence gets spare scan flops for every clock that clocks at least spare_flop_min_registers of its
# registers, one for each spare_flop_ratio of those registers and at least one. A spare stands beside an
# evenly chosen register of its clock, so the spares follow the registers' density. It hangs on the clock
# before the first clock gate and on the reset net of its nearest neighbours that have one, so the tree
# builder and the reset tree take it as an ordinary sink. Its data input has a tie cell of its own, and so
# has its reset where no register of its set has a reset. Only the tie cells and their nets are don't-touch, because a
# don't-touch flop stops the tree builder.
set spare_flop_master [[ord::get_db] findMaster $spare_flop_cell]
set spare_low_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_high_master [[ord::get_db] findMaster sg13g2_tiehi]
if {"NULL" in [list $spare_flop_master $spare_low_master $spare_high_master]} { error "spare flops: a master is missing" }

proc spare_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# The clock net ahead of buffers and clock gates. Inverters end the walk, so a spare keeps its neighbours'
# clock edge.
proc spare_clock_net {net} {
  while 1 {
    set driver [spare_driver $net]
    if {$driver eq ""} { return $net }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return $net
    }
  }
}

# The reset net ahead of buffers, or "tie" for a reset held by a tie cell.
proc spare_reset_net {net} {
  while 1 {
    set driver [spare_driver $net]
    if {$driver eq ""} { return $net }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return tie }
    if {![string match sg13g2_buf_* $master]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc spare_tie {name master pin location group load} {
  set tie [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType SIGNAL
  [$tie findITerm $pin] connect $net
  $load connect $net
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  if {$group ne "NULL"} { $group addInst $tie }
}

# REGISTERS BY FENCE AND CLOCK
# A unit that spare_flop_units names is a set of its own with at least the count given there.
set spare_sets [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set group [$inst getGroup]
  set clock [spare_clock_net [[$inst findITerm CLK] getNet]]
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $spare_flop_units $unit]} { set unit "" }
  dict lappend spare_sets [list $group $clock $unit] $inst
}

# The clock's name for the list: its port, or the cell that drives it.
proc spare_clock_name {net} {
  set driver [spare_driver $net]
  if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
  [$driver getInst] getName
}

# PLACEMENT
set spare_count 0
set spare_lines {}
set spare_rows [[[lindex [$block getRows] 0] getBBox] dy]
dict for {key registers} [dict filter $spare_sets script {key registers} { expr {[llength $registers] >= $spare_flop_min_registers} }] {
  lassign $key group clock unit
  set count [expr {max(1, round(double([llength $registers]) / $spare_flop_ratio))}]
  if {$unit ne ""} { set count [expr {max($count, [dict get $spare_flop_units $unit])}] }

  # Resets of the set's registers that have one. Datapath registers with tied resets are passed over, since
  # new state in a fix mostly needs a reset.
  set reset_places {}
  foreach inst $registers {
    set net [spare_reset_net [[$inst findITerm RESET_B] getNet]]
    if {$net ne "tie"} { lappend reset_places [list {*}[$inst getLocation] $net] }
  }

  # Registers in upright bands of one row's height, up one band and down the next, so that equal steps
  # along the list are equal shares of the registers.
  set band_width [expr {20 * $spare_rows}]
  set ordered [lsort -integer -index 1 [lmap inst $registers {
    lassign [$inst getLocation] x y
    set band [expr {$x / $band_width}]
    list $band [expr {$band % 2 ? -$y : $y}] $inst
  }]]
  set ordered [lmap item [lsort -integer -index 0 $ordered] { lindex $item 2 }]

  for {set n 0} {$n < $count} {incr n} {
    set beside [lindex $ordered [expr {int(($n + 0.5) * [llength $ordered] / $count)}]]
    set location [$beside getLocation]
    set name spare_flop_$spare_count
    set flop [odb::dbInst_create $block $spare_flop_master $name]
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $flop }
    [$flop findITerm CLK] connect $clock
    spare_tie ${name}_low $spare_low_master L_LO $location $group [$flop findITerm D]
    [$flop findITerm SCE] connect [[$beside findITerm SCE] getNet]
    # The reset of most of the nearest registers with one, so that a spare joins the region copy of the
    # logic around it and not the copy of the fence's largest unit.
    if {[llength $reset_places]} {
      lassign $location x y
      set nearest [lrange [lsort -integer -index 0 [lmap place $reset_places {
        lassign $place place_x place_y net
        list [expr {abs($place_x - $x) + abs($place_y - $y)}] $net
      }]] 0 $spare_flop_reset_neighbours-1]
      set votes [dict create]
      foreach item $nearest { dict incr votes [lindex $item 1] }
      [$flop findITerm RESET_B] connect [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      spare_tie ${name}_high $spare_high_master L_HI $location $group [$flop findITerm RESET_B]
    }
    lappend spare_lines [list $name [expr {$group eq "NULL" ? "core" : [$group getName]}] [spare_clock_name $clock]]
    incr spare_count
  }
  puts "spare flops: $count for [llength $registers] registers on [spare_clock_name $clock] in\
    [expr {$group eq "NULL" ? "the core" : [$group getName]}][expr {$unit eq "" ? "" : " ($unit)"}]"
}
puts "spare flops: $spare_count in all"
set spare_file [open [file dirname $stage_output]/spare_flops.txt w]
puts $spare_file [join [lmap line $spare_lines { join $line " " }] "\n"]
close $spare_file

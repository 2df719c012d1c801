# The core reset reaches the fifteen region copies around the partitions. Left to the repair, that one net
# became a chain that tours the strips, 40 buffers deep, and shift mode's bound from rst_core_n failed by
# 0.553 ns (run 59). Here each group of copies gets a feed buffer at a hub at the mouth of the central
# channel and a buffer at its middle, so that every copy is reached over nets of two pins, which the repair
# can only repeat along their own route. Once repaired for load and slew, the tree's nets are held. The
# setup repair took their slack for room, and in the first layouts with the multiplexer at the hub it sized
# their buffers down and put 78 more into them (shift bound +0.538 ns).
source flow/tie_cells.tcl

proc reset_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Loads below the net through any buffers, and the buffers passed.
proc reset_leaves {net} {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[reset_is_buffer $inst]} {
      lassign [reset_leaves [[$inst findITerm X] getNet]] below passed
      lappend leaves {*}$below
      lappend buffers $inst {*}$passed
    } else {
      lappend leaves $iterm
    }
  }
  list $leaves $buffers
}

proc reset_buffer {name location input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::reset_tree_buffer] $name]
  set net [odb::dbNet_create $::block ${name}_reset]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

proc reset_root {} {
  set cell [$::block findInst [lindex $::reset_tree_pin 0]]
  if {$cell eq "NULL"} { error "reset tree: no cell [lindex $::reset_tree_pin 0]" }
  set driver [[[$cell findITerm [lindex $::reset_tree_pin 1]] getNet] getFirstOutput]
  while {[reset_is_buffer [$driver getInst]]} { set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput] }
  return $driver
}

# The net above a pin's buffers, driven by a cell or a port.
proc source_net {iterm} {
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL" && [reset_is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}

proc unbuffer {net} {
  lassign [reset_leaves $net] loads buffers
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads { $iterm connect $net }
  llength $buffers
}

proc hold_reset_tree {} {
  set root [[reset_root] getNet]
  lassign [reset_leaves $root] leaves buffers
  set nets [list $root]
  foreach buffer $buffers { lappend nets [[$buffer findITerm X] getNet] }
  foreach net $nets { $net setDoNotTouch 1 }
  puts "reset tree: [llength $nets] nets held, [llength $buffers] buffers to [llength $leaves] pins"
  set box [[[reset_root] getInst] getBBox]
  set distance [expr {(abs([$box xMin] - [lindex $::hub 0]) + abs([$box yMin] - [lindex $::hub 1])) / double($::dbu)}]
  puts [format "reset tree: multiplexer %s %.0f um from the hub" [[[reset_root] getInst] getName] $distance]
}

# TREE
set reset_driver [reset_root]
set reset_net [$reset_driver getNet]
set reset_loads [lindex [reset_leaves $reset_net] 0]
set removed [unbuffer $reset_net]
set hub [list [expr {round(($west_x1 - $reset_tree_inset) * $dbu)}] [expr {round($channel_y * $dbu)}]]
set multiplexer [$reset_driver getInst]
$multiplexer setLocation {*}$hub

# The bypass multiplexer that drives the feeds joins the fence at the hub. Left in the control unit's group,
# legalization put it back at that fence's edge, 800 um north of the hub, and its output wire was the
# slowest stage of the shift mode's bound from rst_core_n (run 59).
if {[$multiplexer getGroup] ne "NULL"} { [$multiplexer getGroup] removeInst $multiplexer }
set hub_fence [fence_of {*}$hub]
if {$hub_fence ne "NULL"} { $hub_fence addInst $multiplexer }

# Its data inputs lose the buffers that the timing-driven placement put on them toward its first place, or
# the repair strings them on from there: rst_core_n ran up the west edge to the control unit's fence and
# back 800 um south to the hub.
foreach pin {A0 A1} {
  set iterm [$multiplexer findITerm $pin]
  if {$iterm eq "NULL"} { error "reset tree: [$multiplexer getName] has no pin $pin" }
  incr removed [unbuffer [source_net $iterm]]
}

set part 0
foreach group [tie_split $reset_loads $reset_tree_group] {
  foreach iterm $group { $iterm disconnect }
  set feed [reset_buffer reset_feed_$part $hub $reset_net]
  set leaf [reset_buffer reset_leaf_$part [tie_middle $group] $feed]
  foreach iterm $group { $iterm connect $leaf }
  incr part
}
puts "reset tree: [llength $reset_loads] pins of [$reset_net getName] in $part groups from a hub at\
  [format {%.0f %.0f} [expr {[lindex $hub 0] / $dbu}] [expr {[lindex $hub 1] / $dbu}]] um,\
  $removed buffers removed, multiplexer [$multiplexer getName] in fence\
  [expr {$hub_fence eq "NULL" ? "none" : [$hub_fence getName]}]"

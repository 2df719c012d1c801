# Synthesis ties every unused reset pin to one tie cell. The timing-driven placement and the fanout repair
# spread that net over chains of single-drive buffers and inverters (674 of them in the partition), so each
# group of at most tie_fanout pins gets a tie cell of its own at its middle instead.

# A pin of a memory or partition stands at its own shape on the block's edge, not at the block's middle.
proc tie_place_of {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tie_middle {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [tie_place_of $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Halves a set of pins across its wider side until no part holds more than size.
proc tie_split {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [tie_place_of $iterm] 0 }]
  set ys [lmap iterm $iterms { lindex [tie_place_of $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [tie_place_of $a] $axis] - [lindex [tie_place_of $b] $axis]}
  }} $axis] $iterms]
  set half [expr {int(ceil([llength $sorted] / 2.0 / $size)) * $size}]
  concat [tie_split [lrange $sorted 0 $half-1] $size] [tie_split [lrange $sorted $half end] $size]
}

proc tie_outputs {} {
  set outputs {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
    }
  }
  return $outputs
}

proc tie_nets {} {
  lmap output [tie_outputs] { $output getNet }
}

# Synthesis also gives each constant pin of a memory a tie cell of its own (649 in the top), which the
# placement spread beside the full capture bands and into the mouth of the central channel. The constant
# pins of every tie cell of one kind are therefore gathered and shared out again by place.
proc split_ties {} {
  set kinds [dict create]
  foreach output [tie_outputs] {
    if {[llength [[$output getNet] getBTerms]] || [[$output getNet] isDoNotTouch]} continue
    dict lappend kinds "[[[$output getInst] getMaster] getName] [[$output getMTerm] getName]" $output
  }
  set added 0
  set removed 0
  dict for {kind outputs} $kinds {
    lassign $kind master_name port
    set loads {}
    foreach output $outputs {
      lappend loads {*}[lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    }
    if {[llength $outputs] == 1 && [llength $loads] <= $::tie_fanout} continue
    set master [[ord::get_db] findMaster $master_name]
    foreach iterm $loads { $iterm disconnect }
    foreach output $outputs {
      set net [$output getNet]
      odb::dbInst_destroy [$output getInst]
      odb::dbNet_destroy $net
      incr removed
    }
    set part 0
    foreach group [tie_split $loads $::tie_fanout] {
      set tie [odb::dbInst_create $::block $master tie_${master_name}_$part]
      set branch [odb::dbNet_create $::block tie_${master_name}_${part}_net]
      [$tie findITerm $port] connect $branch
      $tie setLocation {*}[tie_middle $group]
      $tie setPlacementStatus PLACED
      foreach iterm $group { $iterm connect $branch }
      incr part
      incr added
    }
  }
  puts "tie cells: $added in place of $removed"
}

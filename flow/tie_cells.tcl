# Synthesis ties every unused reset pin to one tie cell. The timing-driven placement and the fanout repair
# spread that net over chains of single-drive buffers and inverters (674 of them in the partition), so each
# group of at most tie_fanout pins gets a tie cell of its own at its middle instead.

proc tie_place_of {iterm} {
  set box [[$iterm getInst] getBBox]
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

proc split_ties {} {
  set added 0
  set index 0
  foreach output [tie_outputs] {
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $::tie_fanout} continue
    set inst [$output getInst]
    set master [$inst getMaster]
    set port [[$output getMTerm] getName]
    set part 0
    foreach group [tie_split $loads $::tie_fanout] {
      set tie [odb::dbInst_create $::block $master tie_${index}_$part]
      set branch [odb::dbNet_create $::block tie_${index}_${part}_net]
      [$tie findITerm $port] connect $branch
      $tie setLocation {*}[tie_middle $group]
      $tie setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      incr part
      incr added
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr index
  }
  puts "tie cells: $added for the constant pins of $index nets"
}

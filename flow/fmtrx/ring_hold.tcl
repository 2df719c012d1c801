# In shift the ring domain and the mux's own synchronizers take clk_scan through test muxes of their own,
# about 4 ns ahead of the clk_core tree, and they are the registers that clk_scan clocks directly.
# Hold repair would put the delay at the clk_core register's input, where the register's own clk_core paths
# pass too and lose setup in function. The delay goes instead right after the ring register, before the
# first gate on the way, so that only the crossing carries it. In function the crossing is bounded at 7.5 ns.
proc hold_paths {margin} {
  with_output_to_variable text {
    report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -fields {input_pins} -digits 3
  }
  set paths {}
  foreach block [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 end] {
    lappend starts [lindex $block 0]
  }
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set part [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    if {![regexp {Startpoint: (\S+)} $part -> start]} { error "ring hold: no start point in a hold path" }
    if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $part -> slack]} { error "ring hold: no slack for $start" }
    set pins [regexp -all -inline -line {^\s+[-0-9.]+\s+[-0-9.]+\s+[\^v]\s+(\S+) \(} $part]
    lappend paths [list $start $slack [lmap {line pin} $pins { set pin }]]
  }
  return $paths
}

proc ring_hold {margin delay_cell rounds {update {estimate_parasitics -placement}}} {
  set core [dict create]
  foreach inst [all_registers -clock clk_core] { dict set core [get_full_name $inst] 1 }
  set ring [dict create]
  foreach inst [all_registers -clock clk_scan] {
    if {![dict exists $core [get_full_name $inst]]} { dict set ring [get_full_name $inst] 1 }
  }
  if {![dict size $ring]} { error "ring hold: no register takes clk_scan outside the clk_core tree" }
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set loads [dict create]
    foreach path [hold_paths $margin] {
      lassign $path start slack pins
      if {![dict exists $ring $start] || [llength $pins] < 3} continue
      # The pins run from the ring register's clock pin and output to the first gate's input.
      dict set loads [lindex $pins 2] 1
    }
    if {![dict size $loads]} break
    foreach load [dict keys $loads] {
      set inst [$::block findInst [string range $load 0 [expr {[string last / $load] - 1}]]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $load] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name ring_hold -net_name ring_hold
      incr inserted
    }
    if {$update ne ""} { eval $update }
  }
  return $inserted
}

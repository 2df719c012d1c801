set role $::env(HANDOFF_ROLE)
set out $::env(HANDOFF_OUT)
set tolerance 0.001

proc slack_table {file} {
  set lines [list "worst setup [sta::worst_slack -max]" "worst hold [sta::worst_slack -min]"]
  foreach port [concat [all_inputs] [all_outputs]] {
    lappend lines "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

proc read_table {file} {
  set table [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    dict set table [lrange $line 0 1] [lrange $line 2 end]
  }
  close $channel
  return $table
}

# FLOW SESSION
# The routed database with the project SDC, as the flow times it.
if {$role eq "flow"} {
  source flow/read_design.tcl
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  slack_table $out.flow
  exit 0
}

# FRESH SESSION
# Only the hand-off netlist, parasitics, Liberty and SDC, compared with the flow's session.
set label "$::env(HANDOFF_TOP) [file tail $::env(HANDOFF_SDC)] $::env(HANDOFF_CORNER)"
set results [open $out.result w]
proc result {text pass} {
  set line "handoff sdc: $::label $text [expr {$pass ? "PASS" : "FAIL"}]"
  puts $line
  puts $::results $line
}

# Only the timer's note that no LEF was read is expected, since this session only times.
set explained [expr {[info exists ::env(HANDOFF_EXPECTED)] ? $::env(HANDOFF_EXPECTED) : ""}]
with_output_to_variable log {
  foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
}
set channel [open $out.log w]
puts -nonewline $channel $log
close $channel
set messages [lsearch -all -inline -regexp [split $log \n] {^\[(WARNING|ERROR) }]
set unexplained [lmap message $messages {
  if {[regexp {^\[\S+ (\S+)\]} $message -> code] && $code in $explained} continue
  set message
}]
result "reads with [llength $unexplained] unexplained messages [lindex $unexplained 0]" [expr {![llength $unexplained]}]

slack_table $out.fresh
if {![file readable $out.flow]} {
  result "no slack from the flow's session ($out.flow)" 0
  close $results
  exit 1
}
set flow [read_table $out.flow]
set fresh [read_table $out.fresh]
set failed [expr {![llength $unexplained] ? 0 : 1}]
foreach key {{worst setup} {worst hold}} {
  if {![dict exists $flow $key]} {
    result "$key missing from the flow's session" 0
    incr failed
    continue
  }
  set expected [lindex [dict get $flow $key] 0]
  set found [lindex [dict get $fresh $key] 0]
  set pass [expr {abs($found - $expected) <= $tolerance}]
  result [format "%s %+.4f ns, flow %+.4f ns" $key $found $expected] $pass
  if {!$pass} { incr failed }
}

# Every port's setup and hold slack, as the flow's session gives it. A port that only one session times fails.
set ports 0
set worst 0.0
set worst_port ""
set port_failures {}
dict for {key values} $flow {
  if {[lindex $key 0] ne "port"} continue
  set port [lindex $key 1]
  if {![dict exists $fresh $key]} {
    lappend port_failures "$port missing"
    continue
  }
  foreach side {setup hold} expected $values found [dict get $fresh $key] {
    set timed_flow [expr {[string is double -strict $expected] && abs($expected) < 1e20}]
    set timed_fresh [expr {[string is double -strict $found] && abs($found) < 1e20}]
    if {$timed_flow != $timed_fresh} {
      lappend port_failures "$port $side timed in one session only ($expected, $found)"
      continue
    }
    if {!$timed_flow} continue
    incr ports
    set gap [expr {abs($found - $expected)}]
    if {$gap > $worst} {
      set worst $gap
      set worst_port "$port $side"
    }
    if {$gap > $tolerance} { lappend port_failures [format "%s %s %+.4f ns, flow %+.4f ns" $port $side $found $expected] }
  }
}
dict for {key values} $fresh {
  if {[lindex $key 0] eq "port" && ![dict exists $flow $key]} { lappend port_failures "[lindex $key 1] only in the hand-off session" }
}
set pass [expr {$ports > 0 && ![llength $port_failures]}]
result [format "ports: %d slacks, worst difference %.4f ns %s, %d outside 1 ps %s" $ports $worst $worst_port \
  [llength $port_failures] [lindex $port_failures 0]] $pass
if {!$pass} { incr failed }
puts $results "handoff sdc: $label complete"
close $results
exit [expr {$failed ? 1 : 0}]

# SUMMARY
# Without a mode, the results of the sessions are gathered into one verdict.
if {![info exists ::env(FLAT_MODE)]} {
  set failures 0
  foreach session $::env(FLAT_SESSIONS) {
    set lines {}
    set file $::env(FLAT_OUT)/$session.txt
    if {[file readable $file]} {
      set channel [open $file]
      set lines [split [string trimright [read $channel] \n] \n]
      close $channel
    }
    set complete [expr {[lindex $lines end] eq "flat: [string map {. " "} $session] complete"}]
    foreach line [expr {$complete ? [lrange $lines 0 end-1] : $lines}] {
      puts $line
      if {[string match "* FAIL" $line]} { incr failures }
    }
    if {!$complete} {
      puts "flat: $session did not complete, see $::env(FLAT_OUT)/$session.log FAIL"
      incr failures
    }
  }
  if {![llength $::env(FLAT_SESSIONS)]} { incr failures }

  # Timing table
  # Every timed session must have printed its setup and hold lines.
  puts [format "flat: %-12s %-6s %-16s %-16s" mode corner "setup WNS (ns)" "hold WNS (ns)"]
  foreach session $::env(FLAT_SESSIONS) {
    lassign [split $session .] mode corner
    if {$corner ni {slow fast}} continue
    set file $::env(FLAT_OUT)/$session.txt
    set text ""
    if {[file readable $file]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
    }
    set setup missing
    set hold missing
    regexp -line {setup WNS (\S+) ns} $text -> setup
    regexp -line {hold WNS (\S+) ns} $text -> hold
    set verdict [expr {"missing" in [list $setup $hold] ? "FAIL" : ""}]
    if {$verdict ne ""} { incr failures }
    puts [string trimright [format "flat: %-12s %-6s %-16s %-16s %s" $mode $corner $setup $hold $verdict]]
  }
  puts [expr {$failures ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# RESULTS
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set results [open $out/$mode.$corner.txt w]

proc result {text {verdict ""}} {
  set line [string trimright "flat: $::mode $::corner $text $verdict"]
  puts $line
  puts $::results $line
  flush $::results
}

proc judge {text pass} { result $text [expr {$pass ? "PASS" : "FAIL"}] }

proc stop {text} {
  judge $text 0
  close $::results
  exit 1
}

proc signed {value} { format %+.3f $value }

# INPUTS
foreach name [list FLAT_EQ_NETLIST FLAT_EQ_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_LEFS FLAT_LIBS_$corner] {
  if {![info exists ::env($name)] || ![llength $::env($name)]} { stop "input $name is not set" }
  foreach file $::env($name) {
    if {![file readable $file]} { stop "input $file is missing" }
  }
}
if {![info exists ::env(FLAT_MEMORIES)]} { stop "input FLAT_MEMORIES is not set" }
set_thread_count $::env(FLAT_THREADS)

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# LINK
# The top instantiates the partition by its module name, which the partition's netlist defines. Without the
# partition's LEF the partitions are linked as logic, and the hierarchy is kept for the partition parasitics.
foreach lef $::env(FLAT_LEFS) { read_lef $lef }
foreach library $::env(FLAT_LIBS_$corner) { read_liberty $library }
if {![regexp -line {^\s*module\s+(\S+)} [read_text $::env(FLAT_EQ_NETLIST)] -> partition]} {
  stop "link: no module in $::env(FLAT_EQ_NETLIST)"
}
set top_text [read_text $::env(FLAT_TOP_NETLIST)]
if {![regexp -line {^\s*module\s+(\S+)} $top_text -> top]} { stop "link: no module in $::env(FLAT_TOP_NETLIST)" }
set partitions [lsort [lmap {line name} [regexp -all -line -inline "^\\s*$partition\\s+(\\S+)\\s*\\(" $top_text] {
  set name
}]]
unset top_text
if {![llength $partitions]} { stop "link: $top has no instance of $partition" }
read_verilog $::env(FLAT_EQ_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || ![llength [get_cells -quiet $instance/*]]} {
    stop "link: $instance is not linked as logic"
  }
}
set cell_types [dict create]
foreach cell [get_cells -hierarchical *] { dict set cell_types [get_property $cell ref_name] $cell }
dict for {type cell} $cell_types {
  if {![get_property $cell is_hierarchical] && ![llength [get_lib_cells -quiet */$type]]} {
    stop "link: $type is in none of the libraries"
  }
}
set first_corner [expr {$corner eq "slow"}]
if {$first_corner} { result "linked $top with [llength $partitions] x $partition ([join $partitions {, }]) as logic" }

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::partitions { read_spef -path $instance $::env(FLAT_EQ_SPEF) }
}

proc messages {text} { regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text }

proc counted {messages} { string trimright "[llength $messages] messages, [lindex $messages 0]" ", " }

with_output_to_variable spef_text { read_parasitics }
set spef_messages [messages $spef_text]
if {[llength $spef_messages] || $first_corner} {
  judge "parasitics: top once, partition for each instance, [counted $spef_messages]" \
    [expr {![llength $spef_messages]}]
}

# Drivers without parasitics are accepted only where nothing is loaded, such as unused memory outputs.
with_output_to_variable annotation_text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial]} {
  stop "parasitics: annotation report not parsed"
}
set loaded 0
foreach line [split $annotation_text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { stop "parasitics: unannotated driver $name not found" }
  if {[llength [get_fanout -from $pin -pin_levels 1]] > 1} {
    incr loaded
    if {$loaded == 1} { set first_loaded $name }
  }
}
if {$loaded || $partial || $first_corner} {
  set text "parasitics: $unannotated unannotated drivers, $loaded of them loaded, $partial partially annotated"
  if {$loaded} { append text " (first $first_loaded)" }
  judge $text [expr {!$loaded && !$partial}]
}

# CONSTRAINTS
sta::set_crpr_enabled 1
if {![sta::crpr_enabled]} { stop "common path pessimism removal does not turn on" }
set ::clock_tree_built 1
if {[catch { with_output_to_variable sdc_text { read_sdc $::env(FLAT_SDC) } } error]} {
  stop "constraints: $::env(FLAT_SDC) fails: $error"
}
set_propagated_clock [all_clocks]
set sdc_messages [messages $sdc_text]
if {[llength $sdc_messages] || $first_corner} {
  judge "constraints: $::env(FLAT_SDC), [counted $sdc_messages]" \
    [expr {![llength $sdc_messages]}]
}

# Port loads that the constraints set after the parasitics were read are timed only once these are read again.
with_output_to_variable spef_text { read_parasitics }
if {[llength [messages $spef_text]]} { stop "parasitics: read again with messages [lindex [messages $spef_text] 0]" }

# CHECK SETUP
# Pins inside the partitions are those that the top's constraints with the partition's view would not show.
if {$first_corner} {
  with_output_to_variable setup_text { set clean [check_setup -verbose] }
  set channel [open $out/$mode.$corner.check_setup.rpt w]
  puts -nonewline $channel $setup_text
  close $channel
  set categories {}
  foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count category]} {
      dict set categories $category [list $count 0]
    } elseif {[regexp {^  (\S+)} $line -> name] && [info exists category]} {
      if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
        dict set categories $category [list $count [expr {[lindex [dict get $categories $category] 1] + 1}]]
      }
    } elseif {[string trim $line] ne ""} {
      stop "check_setup: line not parsed: $line"
    }
  }
  if {$clean && ![dict size $categories]} {
    judge "check_setup: no unconstrained endpoint, unclocked register or other warning" 1
  } elseif {![dict size $categories]} {
    stop "check_setup: reports a problem but no count"
  }
  dict for {category counts} $categories {
    judge "check_setup: [lindex $counts 0] $category ([lindex $counts 1] inside the partitions)" 0
  }
}

# TIMING
proc worst_path {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "none" }
  set end [lindex $ends 0]
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

if {$corner in {slow fast}} {
  set setup_wns [sta::worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} { stop "timing: no constrained path" }
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]
  judge "setup WNS [signed $setup_wns] ns, TNS [signed $setup_tns] ns, $setup_failing failing endpoints" \
    [expr {$setup_wns >= 0 && $setup_failing == 0}]
  result "setup worst path [worst_path max]"
  judge "hold WNS [signed $hold_wns] ns, $hold_failing failing endpoints" [expr {$hold_wns >= 0 && $hold_failing == 0}]
  result "hold worst path [worst_path min]"
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap} -digits 3 \
    > $out/$mode.$corner.setup.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3 \
    > $out/$mode.$corner.setup_worst.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap} -digits 3 \
    > $out/$mode.$corner.hold.rpt
}

# CLOCK REPORT
# clk_core is defined on the join of the scan bypass, the last cell of the clock mux, which drives the tree.
# The stage before it, the join of the glitch-free output stage, is reported for its share of the insertion.
# In scan_shift clk_core is clk_scan through the bypass, reported and not judged.
set clock_modes {func_plc func_tp}
set report_modes {scan_shift}
set core_clock clk_core
set output_stage u_clock_mux.u_output.u_join/Y
set memories $::env(FLAT_MEMORIES)
set port_groups {adc adc_* sym sym_*}
set insertion_limit 5.0                          ;# ns, every sink, slow corner, late with derates
set port_limits {4.6 4.9}                        ;# ns, port registers, slow corner, mid of early and late
set nominal_skew_limit 0.45
set derated_skew_limit 0.7

if {![info exists ::env(FLAT_CLOCK_JUDGED)] || $::env(FLAT_CLOCK_JUDGED) ni {0 1}} { stop "input FLAT_CLOCK_JUDGED is not 0 or 1" }
set judged [expr {$mode in $clock_modes && $::env(FLAT_CLOCK_JUDGED)}]
if {$mode ni $clock_modes && $mode ni $report_modes} {
  result complete
  close $results
  exit 0
}

proc clock_judge {text pass} {
  if {$::judged} { judge $text $pass } else { result $text }
}

# {rise_early rise_late fall_early fall_late} of a clock's edge at a pin, empty where it does not arrive.
proc arrival {pin clock edge} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set head "($clock $edge) "
  set at [string first $head $text]
  if {$at < 0} { return {} }
  set line [lindex [split [string range $text [expr {$at + [string length $head]}] end] \n] 0]
  if {![regexp {^r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
    stop "clock: arrival at [get_full_name $pin] not parsed: $line"
  }
  lmap time [list $rise_early $rise_late $fall_early $fall_late] { expr {[string is double -strict $time] ? $time : ""} }
}

# {early late} of the rising source edge, on the transition that it arrives with.
proc edge_times {pin clock} {
  lassign [arrival $pin $clock ^] rise_early rise_late fall_early fall_late
  if {$rise_early ne ""} { return [list $rise_early $rise_late] }
  if {$fall_early ne ""} { return [list $fall_early $fall_late] }
  return {}
}

set clock [lindex [get_clocks -quiet $core_clock] 0]
if {$clock eq ""} { stop "clock: $core_clock is not defined" }
set root [lindex [get_property $clock sources] 0]
set root_name [get_full_name $root]
set period [get_property $clock period]
set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]

# Mux output
lassign [arrival $root $core_clock ^] rise_early rise_late
lassign [arrival $root $core_clock v] - - fall_early fall_late
if {$rise_early eq "" || $fall_early eq ""} { stop "clock: no rise and fall of $core_clock at $root_name" }
set high [expr {($fall_early + $fall_late - $rise_early - $rise_late) / 2}]
result [format "mux output %s rise %.3f/%.3f ns, fall %.3f/%.3f ns after the source edges (early/late),\
  high %.3f ns, low %.3f ns" $root_name $rise_early $rise_late [expr {$fall_early - $fall_edge}] \
  [expr {$fall_late - $fall_edge}] $high [expr {$period - $high}]]
# The scan clock joins after the output stage.
if {$mode in $clock_modes} {
  set stage [get_pins -quiet $output_stage]
  if {![llength $stage]} { stop "clock: $output_stage not found" }
  with_output_to_variable text { report_arrival -digits 4 $stage }
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f} $text -> stage_early stage_late]
      || ![string is double -strict $stage_early]} {
    stop "clock: arrival at $output_stage not parsed"
  }
  result [format "output stage %s %.3f/%.3f ns, %.3f/%.3f ns ahead of the mux output" $output_stage $stage_early \
    $stage_late [expr {$rise_early - $stage_early}] [expr {$rise_late - $stage_late}]]
}
if {$corner ni {slow fast}} {
  result complete
  close $results
  exit 0
}

# Tree
# Walked from the mux output through wires and cell arcs (buffers, delay cells, clock gates) to the clock
# pins of registers and memories, keeping each pin's driver for the common path.
proc out_edges {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      lappend found [$edge role] [$edge to_pin]
    }
    $edges finish
  }
  return $found
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] 1 }
set sinks [dict create]
set drivers [dict create $root_name $root]
set parent [dict create]
set order [list $root_name]
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue driver]
  set driver_name [get_full_name $driver]
  foreach {role load} [out_edges $driver] {
    if {$role ne "wire"} continue
    set load_name [get_full_name $load]
    if {[dict exists $register_pins $load_name]} {
      dict set sinks $load_name $load
      dict set parent $load_name $driver_name
      continue
    }
    foreach {arc output} [out_edges $load] {
      set output_name [get_full_name $output]
      if {$arc ne "combinational" || [dict exists $drivers $output_name]} continue
      dict set drivers $output_name $output
      dict set parent $output_name $driver_name
      lappend order $output_name
      lappend queue $output
    }
  }
}
set clocked [lmap pin [all_registers -clock $core_clock -clock_pins] { get_full_name $pin }]
set missing [lmap name $clocked { expr {[dict exists $sinks $name] ? [continue] : $name} }]
set text "clock: [dict size $sinks] sinks below the mux output, [llength $clocked] $core_clock register and\
  memory clock pins, [llength $missing] of these not reached"
if {[llength $missing]} { append text ", first [lindex $missing 0]" }
clock_judge $text [expr {[dict size $sinks] > 0 && ![llength $missing]}]
if {![dict size $sinks]} { stop "clock: no sinks" }

# Sink classes
proc instance_of {name} { string range $name 0 [expr {[string last / $name] - 1}] }

set port_class [dict create]
dict for {group patterns} $port_groups {
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins { dict set port_class [instance_of [get_full_name $pin]] $group }
  }
}

set channel [open $out/$mode.$corner.clock.rpt w]
puts $channel [format "%-90s %-10s %8s %8s %8s" sink class early late mid]
set root_early $rise_early
set root_late $rise_late
set classes [dict create]
set times [dict create]
dict for {name pin} $sinks {
  set edges [edge_times $pin $core_clock]
  if {![llength $edges]} { stop "clock: no arrival of $core_clock at $name" }
  lassign $edges early late
  dict set times $name $edges
  set early [expr {$early - $root_early}]
  set late [expr {$late - $root_late}]
  set instance [instance_of $name]
  set type [get_property [get_cells $instance] ref_name]
  set inside [expr {[lsearch -exact $partitions [lindex [split $instance /] 0]] >= 0}]
  if {[dict exists $port_class $instance]} {
    set class [dict get $port_class $instance]
  } elseif {$type in $memories} {
    set class [expr {$inside ? "eq_memory" : "memory"}]
  } else {
    set class [expr {$inside ? "eq_register" : "register"}]
  }
  dict lappend classes $class [list $early $late $name]
  puts $channel [format "%-90s %-10s %8.3f %8.3f %8.3f" $name $class $early $late [expr {($early + $late) / 2}]]
}
close $channel

proc spread {entries} {
  set early [lmap entry $entries { lindex $entry 0 }]
  set late [lmap entry $entries { lindex $entry 1 }]
  set mid [lmap entry $entries { expr {([lindex $entry 0] + [lindex $entry 1]) / 2} }]
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$mid] \
    [tcl::mathfunc::max {*}$mid]
}

set all {}
foreach class [lsort [dict keys $classes]] {
  set entries [dict get $classes $class]
  lappend all {*}$entries
  lassign [spread $entries] early late low high
  result [format "clock: %-11s %5d sinks, mid %.3f to %.3f ns, early from %.3f, late to %.3f" $class \
    [llength $entries] $low $high $early $late]
}

# Windows at the slow corner
lassign [spread $all] early late low high
set nominal_skew [expr {$high - $low}]
set later [llength [lmap entry $all { expr {[lindex $entry 1] > $insertion_limit + 1e-6 ? 1 : [continue]} }]]
set text [format "clock insertion, every sink, early from %.3f to late %.3f ns (mid %.3f to %.3f)" $early $late \
  $low $high]
if {$corner eq "slow"} {
  clock_judge [format "%s, late limit %.1f ns, %d sinks later, %.3f ns to spare" $text $insertion_limit $later \
    [expr {$insertion_limit - $late}]] [expr {!$later}]
} else {
  result $text
}
lassign $port_limits least most
dict for {group patterns} $port_groups {
  if {![dict exists $classes $group]} {
    if {$corner eq "slow"} { clock_judge "clock insertion, $group port registers: none found" 0 }
    continue
  }
  lassign [spread [dict get $classes $group]] early late low high
  set text [format "clock insertion, %s port registers, mid %.3f to %.3f ns (early from %.3f, late to %.3f)" \
    $group $low $high $early $late]
  if {$corner eq "slow"} {
    clock_judge [format "%s, limit %.1f to %.1f ns" $text $least $most] [expr {$low >= $least - 1e-6 && $high <= $most + 1e-6}]
  } else {
    result $text
  }
}

# Skew
# Each pair of sinks parts at the driver after their last shared pin, which gets its late less early arrival
# back. Sinks are gathered bottom up as the latest late and earliest early arrival of each driver's branches.
clock_judge [format "clock skew, nominal %.3f ns, limit %.2f ns" $nominal_skew $nominal_skew_limit] \
  [expr {$nominal_skew <= $nominal_skew_limit + 1e-6}]
set children [dict create]
dict for {child driver} $parent { dict lappend children $driver $child }
set branch [dict create]
dict for {name edges} $times { dict set branch $name [list [lindex $edges 1] $name [lindex $edges 0] $name] }
set worst [list -1e9 "" ""]
foreach driver [lreverse $order] {
  if {![dict exists $children $driver]} continue
  set below [lmap child [dict get $children $driver] {
    expr {[dict exists $branch $child] ? [dict get $branch $child] : [continue]}
  }]
  if {![llength $below]} continue
  set by_late [lsort -real -decreasing -index 0 $below]
  set by_early [lsort -real -increasing -index 2 $below]
  lassign [lindex $by_late 0] late late_sink
  lassign [lindex $by_early 0] - - early early_sink
  dict set branch $driver [list $late $late_sink $early $early_sink]
  if {[llength $below] < 2} continue
  set pairs {}
  foreach a [lrange $by_late 0 1] {
    foreach b [lrange $by_early 0 1] {
      if {$a ne $b} { lappend pairs [list [expr {[lindex $a 0] - [lindex $b 2]}] [lindex $a 1] [lindex $b 3]] }
    }
  }
  lassign [edge_times [dict get $drivers $driver] $::core_clock] common_early common_late
  if {$common_early eq ""} { stop "clock: no arrival at $driver" }
  set pair [lindex [lsort -real -decreasing -index 0 $pairs] 0]
  set skew [expr {[lindex $pair 0] - ($common_late - $common_early)}]
  if {$skew > [lindex $worst 0]} { set worst [list $skew [lindex $pair 1] [lindex $pair 2]] }
}
lassign $worst skew late_sink early_sink
if {$late_sink eq ""} { stop "clock: no pair of sinks for the skew" }
clock_judge [format "clock skew, with derates less the common path %.3f ns, limit %.2f ns, late %s against early %s" \
  $skew $derated_skew_limit $late_sink $early_sink] [expr {$skew <= $derated_skew_limit + 1e-6}]

result complete
close $results

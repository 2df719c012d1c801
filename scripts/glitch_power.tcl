# INPUTS
foreach name {GLITCH_EQ_NETLIST GLITCH_EQ_SPEF GLITCH_TOP_NETLIST GLITCH_TOP_SPEF GLITCH_LIBS GLITCH_RUNS} {
  if {![info exists ::env($name)] || ![llength $::env($name)]} {
    puts "power: input $name is not set FAIL"
    exit 1
  }
}
foreach {label activity output} $::env(GLITCH_RUNS) {
  lappend inputs $activity
}
foreach file [concat $::env(GLITCH_EQ_NETLIST) $::env(GLITCH_EQ_SPEF) $::env(GLITCH_TOP_NETLIST) $::env(GLITCH_TOP_SPEF) \
                $::env(GLITCH_LIBS) $inputs] {
  if {![file readable $file]} {
    puts "power: input $file is missing FAIL"
    exit 1
  }
}

# LINK
# Both levels as one design, each partition instance with its own parasitics, as in the flat timing.
foreach library $::env(GLITCH_LIBS) { read_liberty $library }
set channel [open $::env(GLITCH_TOP_NETLIST)]
set partitions [lmap {line name} [regexp -all -line -inline {^\s*fmtrx_eq\s+(\S+)\s*\(} [read $channel]] { set name }]
close $channel
read_verilog $::env(GLITCH_EQ_NETLIST)
read_verilog $::env(GLITCH_TOP_NETLIST)
link_design -hier fmtrx
read_spef $::env(GLITCH_TOP_SPEF)
foreach instance $partitions { read_spef -path $instance $::env(GLITCH_EQ_SPEF) }
with_output_to_variable annotation { report_parasitic_annotation }
puts "power: [llength $partitions] partitions, [string trim $annotation]"

# CLOCK
# The activity of every pin is given, so the clock only sets the slews that the internal power is read at.
create_clock -name clk_core -period 7.5 [get_ports clk_plc]
set_input_transition 0.1 [all_inputs]

# LEAF PINS
# Each leaf pin is keyed by the name of its net as the simulator writes it: the path below the top without
# escapes, the partition instance in front of a partition's nets.
set pins {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lappend pins $pin [string map {\\ {}} [get_full_name $net]]
  }
}
puts "power: [expr {[llength $pins] / 2}] leaf pins on nets"

# POWER OF EACH RUN
foreach {label activity output} $::env(GLITCH_RUNS) {
  array unset toggles
  set channel [open $activity]
  while {[gets $channel line] >= 0} {
    lassign $line name density duty
    set toggles($name) [list $density $duty]
  }
  close $channel

  set annotated 0
  set missing {}
  foreach {pin name} $pins {
    if {[info exists toggles($name)]} {
      lassign $toggles($name) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated
    } else {
      lappend missing $name
    }
  }
  set missing [lsort -unique $missing]
  puts "power: $label annotated $annotated pins, [llength $missing] nets not in the activity[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]"

  set table [open $output w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] \
      {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
  }
  close $table
  report_power
  puts "power: $label written $output"
}

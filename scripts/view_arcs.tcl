set role $::env(ARCS_ROLE)
set out $::env(ARCS_OUT)
set arcs $::env(ARCS)

# ARCS
# Both sessions time each port with a zero delay against the port's own clock and no uncertainty, so a slack
# reads as an arc: setup and hold of an input, the latest and earliest clock-to-output of an output.
proc arc_values {} {
  set found {}
  foreach {port clock} $::arcs {
    set object [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    set late [get_property $object slack_max]
    set early [get_property $object slack_min]
    if {[get_property $object direction] eq "input"} {
      lappend found [list $port $clock setup [expr {$period - $late}]] [list $port $clock hold [expr {-$early}]]
    } else {
      lappend found [list $port $clock clock_to_output_max [expr {$period - $late}]] \
        [list $port $clock clock_to_output_min $early]
    }
  }
  return $found
}

proc port_delays {} {
  foreach {port clock} $::arcs {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0.0 -clock $clock $object
    } else {
      set_output_delay 0.0 -clock $clock $object
    }
  }
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]
}

# NETLIST
# As in the view's own session: the routed database, the view's constraints and the corner's parasitics. The
# port delays and the crossing exceptions are taken out, since the view keeps no exception with -to, and the
# band select's bound from clk_core to clk_plc would otherwise cover the port paths measured against clk_plc.
if {$role eq "netlist"} {
  source flow/read_design.tcl
  read_spef $::env(ARCS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  port_delays
  set channel [open $out.netlist w]
  puts $channel [join [arc_values] \n]
  close $channel
  exit 0
}

# VIEW
# The view alone, in a wrapper with the block's ports, with propagated clocks so that the view's clock tree
# arcs count.
set header {}
set channel [open $::env(ARCS_NETLIST)]
set text [read $channel]
close $channel
set top $::env(ARCS_TOP)
if {![regexp "module $top \\(\[^;\]*\\);(.*?)\n\\s*(wire|supply|\[a-z_0-9\]+ \[^ \]+ \\()" $text -> header]} {
  error "view arcs: no port list for $top in $::env(ARCS_NETLIST)"
}
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;} $header]
set ports [lmap line $declarations { string trimright [lindex $line end] ";" }]
set wrapper $out.wrapper.v
set channel [open $wrapper w]
puts $channel "module view_wrapper ([join $ports {, }]);"
foreach line $declarations { puts $channel $line }
puts $channel "  $top u_view ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $::env(ARCS_VIEW)
read_verilog $wrapper
link_design view_wrapper
foreach {name port period} $::env(ARCS_CLOCKS) { create_clock -name $name -period $period [get_ports $port] }
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
port_delays

set netlist {}
set channel [open $out.netlist]
foreach line [split [string trim [read $channel]] \n] { dict set netlist [lrange $line 0 2] [lindex $line 3] }
close $channel
# The view's clock-to-output arcs come without the block's 5% derates, so each arc is read once as written
# and once with those derates on the view's cell delays, as a chip session would set them.
set plain [arc_values]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set table [open $out.txt w]
foreach arc $plain derated [arc_values] {
  lassign $arc port clock kind value
  set routed [dict get $netlist [list $port $clock $kind]]
  set line [format "%s %s %s %s %s %s %.4f %.4f %.4f %+.4f" $top $::env(ARCS_MODE) $::env(ARCS_CORNER) $port $clock \
    $kind $value [lindex $derated 3] $routed [expr {[lindex $derated 3] - $routed}]]
  puts $line
  puts $table $line
}
close $table

source flow/read_design.tcl
set out $::env(HANDOFF_OUT)

# CONSTRAINTS
# Read again on the routed parasitics with the tree flag set, so that every port delay gets the reference
# pin that the flow's own timing picks at this corner.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -digits 6 $out.sdc

# CLOCK ARRIVALS
# Every register's arrival at this corner, from which the hand-off SDC states its reference pins' offsets
# from the mean.
set arrivals [open $out.arrivals w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict for {scene pins} [::clock_arrival::sinks $name] {
    dict for {pin time} $pins { puts $arrivals "$name [get_full_name $pin] [format %.6f $time]" }
  }
}
close $arrivals
puts "handoff sdc: $::env(FLOW_TOP) [file tail $::env(FLOW_SDC)] $corner written"

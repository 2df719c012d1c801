# INPUTS
foreach name {SDF_EQ_NETLIST SDF_EQ_SPEF SDF_TOP_NETLIST SDF_TOP_SPEF SDF_LIBS SDF_OUTPUT} {
  if {![info exists ::env($name)] || ![llength $::env($name)]} {
    puts "sdf: input $name is not set FAIL"
    exit 1
  }
}
foreach file [concat $::env(SDF_EQ_NETLIST) $::env(SDF_EQ_SPEF) $::env(SDF_TOP_NETLIST) $::env(SDF_TOP_SPEF) $::env(SDF_LIBS)] {
  if {![file readable $file]} {
    puts "sdf: input $file is missing FAIL"
    exit 1
  }
}

# LINK
# Both levels as one design, so that the wires into and out of each partition instance are timed too.
foreach library $::env(SDF_LIBS) { read_liberty $library }
set channel [open $::env(SDF_TOP_NETLIST)]
set partitions [lmap {line name} [regexp -all -line -inline {^\s*fmtrx_eq\s+(\S+)\s*\(} [read $channel]] { set name }]
close $channel
read_verilog $::env(SDF_EQ_NETLIST)
read_verilog $::env(SDF_TOP_NETLIST)
link_design -hier fmtrx

# PARASITICS
read_spef $::env(SDF_TOP_SPEF)
foreach instance $partitions { read_spef -path $instance $::env(SDF_EQ_SPEF) }
with_output_to_variable annotation { report_parasitic_annotation }
puts "sdf: [llength $partitions] partitions ([join $partitions {, }]), [string trim $annotation]"

write_sdf -divider / -digits 4 $::env(SDF_OUTPUT)
puts "sdf: written $::env(SDF_OUTPUT)"

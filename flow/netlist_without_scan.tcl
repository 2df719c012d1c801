# The flow platform's views, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_MACRO_LEFS) { read_lef $lef }
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties its scan outputs low and the layout drives them from the chains, so the equivalence proof
# compares the netlist without them. Their nets stay as inner nets.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

write_verilog $::env(FLOW_OUTPUT)

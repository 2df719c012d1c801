# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_dont_use -quiet {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_IOPad*}

# DESIGN
# Registers stay as written, because the equivalence proof and the register checks of sign-off pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set rtl_options [list -top $env(SYNTH_TOP)]
foreach parameter $env(SYNTH_PARAMETERS) { lappend rtl_options -parameter $parameter }
foreach module $env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $env(SYNTH_OUT)/stages
report_results > $env(SYNTH_OUT)/results.txt
report_estimate > $env(SYNTH_OUT)/estimate.txt
report_cell_usage > $env(SYNTH_OUT)/cells.txt
report_checks -path_count 20 > $env(SYNTH_OUT)/timing.txt
write_register_record $env(SYNTH_OUT)/registers.txt
write_netlist $env(SYNTH_OUT)/netlist.v

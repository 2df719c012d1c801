source flow/read_design.tcl
set views [file dirname $stage_output]/views
file mkdir $views

# CLOCKS
# The views come from the database with its tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# TIMING VIEW
# One corner a session, because a session with several gives every view the slow clock-to-output.
estimate_parasitics -placement
write_timing_model -library_name fmtrx_eq_$corner $views/fmtrx_eq_$corner.lib

# ABSTRACT
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/fmtrx_eq.lef }

save_stage

source flow/read_design.tcl
set views [file dirname $stage_output]/views
file mkdir $views

# CLOCKS
# The views come from the routed database, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
save_stage

# PARASITICS
extract_corners

# TIMING VIEW
# One corner a session, because a session with several gives every view the slow clock-to-output.
set view [expr {[info exists ::env(FLOW_VIEW)] ? $::env(FLOW_VIEW) : "fmtrx_eq_$corner"}]
write_timing_model -library_name $view $views/$view.lib

# ABSTRACT
if {$view eq "fmtrx_eq_slow"} { write_abstract_lef -bloat_occupied_layers $views/fmtrx_eq.lef }

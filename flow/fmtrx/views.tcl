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
# One mode and one corner a session. A session with several corners gives every view the slow clock-to-output,
# and each mode stops a different clock at the mux, so each has its own view.
set view $::env(FLOW_VIEW)
write_timing_model -library_name $view $views/$view.lib

# ABSTRACT
if {$view eq "fmtrx_func_plc_slow"} { write_abstract_lef -bloat_occupied_layers $views/fmtrx.lef }

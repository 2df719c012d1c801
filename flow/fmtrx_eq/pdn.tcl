source flow/read_design.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS
# Rows under the memories and their halos go, so that no rail runs into a memory's Metal1.
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

# CORE GRID
# The TopMetal1 straps are the partition's supply pins, joined from TopMetal2 at the top. The rails rise
# straight to them: Metal5 straps over the cells run parallel to the rails and cut off their via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRID
# The memories' supplies are upright Metal4 stripes, so Metal5 straps run across them at a pitch that
# meets each VDD and VDDARRAY stripe several times.
define_pdn_grid -name memories -macro -cells $memory_master -halo $memory_halo
add_pdn_stripe -grid memories -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch \
  -offset [expr {$memory_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

save_stage

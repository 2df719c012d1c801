# The flow platform's views, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 1.0}]
save_image -resolution $resolution $::env(IMAGE)

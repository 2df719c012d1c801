# The flow platform's views, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

save_image -resolution 1.0 $::env(IMAGE)

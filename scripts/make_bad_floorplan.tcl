# The flow platform's views, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# TURNED MEMORY
# The lower tap memory is set upright, so its pin edge looks away from the tap datapath.
set lowest ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {$lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $inst }
}
$lowest setPlacementStatus PLACED
$lowest setOrient R0

# MOVED PIN
# sub_valid goes to the clock edge.
set die [$block getDieArea]
foreach bpin [[$block findBTerm sub_valid] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}]] left right height
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]
}

write_def $::env(BAD_DEF)

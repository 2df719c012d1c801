source flow/read_design.tcl

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan: port scan_en has no net" }

# SWAP
# A scan flop takes the plain flop's place, name and nets. Each shifts its own output until the chains
# are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_partner $plain]} continue
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster [dict get $scan_partner $plain]]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  set q_pin [$scan_flop findITerm Q]
  if {[$q_pin getNet] eq "NULL"} {
    $q_pin connect [odb::dbNet_create $block "${name}__shift"]
  }
  [$scan_flop findITerm SCD] connect [$q_pin getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# RESIDUE
# A plain flop left over would break a chain, so it stops the stage. Latches stay as they are.
set plain_left {}
set latches 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { lappend plain_left "[$inst getName] ($master)" }
  if {[string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} { incr latches }
}
puts "scan: $swapped flops swapped, $latches latches left plain"
if {[llength $plain_left]} { error "scan: flops without a scan partner: [join $plain_left {, }]" }

save_stage

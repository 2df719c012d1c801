# The flow platform's views, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)
set level $::env(LEVEL)
source flow/settings/common.tcl
source flow/settings/$level.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc um {value} { expr {double($value) / $::dbu} }

proc area_um2 {box} { expr {[um [$box dx]] * [um [$box dy]]} }

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { return $box } }
  return ""
}

proc pin_edge {name} {
  set box [pin_box $name]
  if {$box eq ""} { return none }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  return inside
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
    }
  }
  return $found
}

proc check_side {patterns side} {
  set names [ports_matching $patterns]
  set wrong [lmap name $names { expr {[pin_edge $name] eq $side ? [continue] : "$name ([pin_edge $name])"} }]
  verdict [expr {[llength $names] && ![llength $wrong]}] \
    "pins [join $patterns { }]: [llength $names] on the $side edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 5]" : ""}]"
}

proc instances_of {pattern} {
  lmap inst [$::block getInsts] { expr {[string match $pattern [[$inst getMaster] getName]] ? $inst : [continue]} }
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {100.0 * ($cell_area + $macro_area) / [area_um2 $core]}]
if {$level eq "fmtrx_eq"} {
  set target [expr {100.0 * $utilization}]
  verdict [expr {$used <= $target + 0.5 && $used >= $target - $placed_utilization_margin}] \
    [format "utilization %.1f%% of the core, placed, against %.0f%% routed (window %.1f to %.1f)" \
      $used $target [expr {$target - $placed_utilization_margin}] [expr {$target + 0.5}]]
} else {
  puts [format "NOTE utilization %.1f%% of the core, which has no target at the top" $used]
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
  }
}
verdict [expr {$top_signal eq $top_signal_layer && ![llength $high]}] \
  "signal routing up to $top_signal (specified $top_signal_layer)[expr {[llength $high] ? ", above it: [lrange $high 0 5]" : ""}]"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set name [[$box getTechLayer] getName]
      if {$name ni $supply_layers} { lappend supply_layers $name }
    }
  }
}
verdict [expr {[lindex [lsort -command {apply {{a b} {
  expr {[[[ord::get_db_tech] findLayer $a] getRoutingLevel] - [[[ord::get_db_tech] findLayer $b] getRoutingLevel]}
}}} $supply_layers] end] eq $top_supply_layer}] "supply grid up to $top_supply_layer ([join $supply_layers { }])"

# SCAN
set plain [instances_of sg13g2_df*]
set scan_flops [instances_of sg13g2_sdf*]
set scan_enable [[$block findBTerm scan_en] getNet]
proc source_net {net} {
  # Walk back through the repair tree, buffers and inverter pairs, to the net that feeds it.
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  expr {$inversions % 2 ? "NULL" : $net}
}
set off_enable [lmap flop $scan_flops { expr {[source_net [[$flop findITerm SCE] getNet]] eq $scan_enable ? [continue] : [$flop getName]} }]
verdict [expr {![llength $plain] && [llength $scan_flops] && ![llength $off_enable]}] \
  "scan flops: [llength $scan_flops] on scan_en, [llength $plain] plain, [llength $off_enable] on another enable"
proc scan_loads {net} {
  # Scan inputs, partition pins and ports that a net reaches, through repair buffers, inverters and lockup
  # latches.
  set found {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend open [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend open [[$inst findITerm Y] getNet]
      } elseif {[string match sg13g2_dllrq* $master] && [[$iterm getMTerm] getName] eq "D"} {
        incr ::lockups
        lappend open [[$inst findITerm Q] getNet]
      }
    }
  }
  return $found
}

set stitched {}
set lengths {}
set ends {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set through {}
  set end ""
  set last ""
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    set pins [lmap load $loads { expr {[string match *ITerm* $load] ? $load : [continue]} }]
    if {[llength $pins] != 1} {
      set ports [lmap load $loads { expr {[string match *ITerm* $load] ? [continue] : [$load getName]} }]
      set end [expr {[llength $ports] ? [lindex [lsort -command {apply {{a b} {
        expr {[string match scan_out* $b] - [string match scan_out* $a]}
      }}} $ports] 0] : "nothing"}]
      break
    }
    set pin [lindex $pins 0]
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      # A partition's own check traces its chain; here it is one hop from scan_in to scan_out.
      lappend ends $last
      lappend through "[$inst getName]/[[$pin getMTerm] getName]"
      set net [[$inst findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]] getNet]
      continue
    }
    lappend stitched [$inst getName]
    set last [$inst getName]
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  lappend ends $last
  verdict [expr {$length > 0 && $end eq "scan_out\[$chain\]"}] \
    "scan chain $chain: scan_in\[$chain\] through $length flops[expr {[llength $through] ? " and $through" : ""}] to $end"
}
puts "NOTE $lockups lockup latches on the chains"
set metastable [lmap name $ends { expr {[llength [lmap pattern $scan_not_last { expr {[string match $pattern $name] ? 1 : [continue]} }]] ? $name : [continue]} }]
verdict [expr {![llength $metastable]}] "no chain ends and no partition is entered on a synchronizer's first stage[expr {[llength $metastable] ? ": $metastable" : ""}]"
set covered [llength [lsort -unique $stitched]]
verdict [expr {$covered == [llength $scan_flops] && [llength $stitched] == $covered}] \
  "scan chains hold $covered of [llength $scan_flops] scan flops, each once"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "scan chains balanced: $shortest to $longest flops"
}

# PARTITION FLOORPLAN
if {$level eq "fmtrx_eq"} {
  check_side {ted_* clear_busy rst_n eq_index* round_start tl_* sub_* cfg_* eq_sym_* scan_*} south
  check_side {clk_core} north
  set clock_x [expr {([[pin_box clk_core] xMin] + [[pin_box clk_core] xMax]) / 2.0}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  verdict [expr {abs($clock_x - $middle) <= 0.05 * [$die dx]}] \
    [format "clock pin %.1f um from the middle of the north edge" [um [expr {abs($clock_x - $middle)}]]]

  set memories [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [instances_of $memory_master]]
  verdict [expr {[llength $memories] == 2}] "tap memories: [llength $memories] of 2"
  if {[llength $memories] == 2} {
    lassign $memories lower upper
    verdict [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"}] \
      "tap memories face each other: lower [$lower getOrient], upper [$upper getOrient] (MX below R0)"
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    verdict [expr {$gap >= 0.9 * $memory_gap}] [format "tap datapath between the pin edges %.1f um" $gap]
    set south_room [um [expr {[[$lower getBBox] yMin] - [$die yMin]}]]
    set north_room [um [expr {[$die yMax] - [[$upper getBBox] yMax]}]]
    verdict [expr {$south_room >= $memory_edge_room && $north_room >= $memory_edge_room}] \
      [format "memories clear of the pin edges: %.1f um south, %.1f um north" $south_room $north_room]
  }
}

# TOP FLOORPLAN
if {$level eq "fmtrx"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($ratio - $die_aspect) <= 0.02}] [format "die %.0f x %.0f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]

  set keepout [expr {round($pll_side_fraction * [$die dy])}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] + $keepout && [$box yMin] < [$die yMin] + $keepout} { lappend inside [$inst getName] }
  }
  verdict [expr {![llength $inside]}] "PLL keep-out [format %.0f [um $keepout]] um square holds [llength $inside] cells"
  set blocked {}
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMin] + $keepout && [$box yMax] >= [$die yMin] + $keepout} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set routing_layers [lmap layer [$tech getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
  set open [lmap layer $routing_layers { expr {$layer in $blocked ? [continue] : $layer} }]
  verdict [expr {![llength $open]}] "PLL keep-out blocked on every routing layer[expr {[llength $open] ? ", open: $open" : ""}]"

  foreach {name orient} {u_eq0 R0 u_eq1 R0 u_eq2 MX u_eq3 MX} {
    set inst [$block findInst $name]
    verdict [expr {$inst ne "NULL" && [$inst getOrient] eq $orient}] "$name $orient"
  }
  set eq0 [[$block findInst u_eq0] getBBox]
  set eq1 [[$block findInst u_eq1] getBBox]
  set eq2 [[$block findInst u_eq2] getBBox]
  set vertical [um [expr {[$eq1 xMin] - [$eq0 xMax]}]]
  set central [um [expr {[$eq2 yMin] - [$eq0 yMax]}]]
  verdict [expr {$vertical > 0 && $vertical <= 40 && $central > 0 && $central <= 40}] \
    [format "channels between partitions %.1f um and %.1f um" $vertical $central]

  set memories [instances_of $top_memory_master]
  set turned [lmap inst $memories { expr {[$inst getOrient] eq "R90" ? [continue] : [$inst getName]} }]
  set east_most [tcl::mathfunc::max {*}[lmap inst $memories { [$inst getBBox] xMax }]]
  verdict [expr {[llength $memories] == 5 && ![llength $turned] && $east_most < [$eq0 xMin]}] \
    "top memories: [llength $memories] upright (R90) in the west column[expr {[llength $turned] ? ", not: $turned" : ""}]"

  check_side {clk_plc clk_tp clk_scan rst_core_n adc_*} west
  check_side {sym_*} east
  check_side {ring_* clk_ring rst_ring_n scan_*} north
  set lowest [tcl::mathfunc::min {*}[lmap name {clk_plc clk_tp clk_scan} { [pin_box $name] yMin }]]
  verdict [expr {$lowest >= [$die yMin] + $keepout}] "clock pins north of the keep-out"
}

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }

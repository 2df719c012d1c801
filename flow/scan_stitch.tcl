# CLOCK DOMAINS
# A flop's domain is the cell or port at the root of its clock, found through buffers, inverters and clock
# gates. In shift every domain runs on clk_scan, but only the largest one comes through the clk_core tree,
# so the others are shifted first and a lockup latch stands at each change of domain.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
set core_root [lindex [lsort -stride 2 -index 1 -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $domains] end-1]

# Each other domain comes first in the chain that the settings give it, so that in functional mode a chain
# crosses only between clocks whose crossing the constraints already bound.
set heads [lrepeat $scan_chains {}]
dict for {root flops} $domains {
  if {$root eq $core_root} continue
  set chain -1
  for {set index 0} {$index < [llength $scan_chain_heads]} {incr index} {
    foreach pattern [lindex $scan_chain_heads $index] {
      if {[string match $pattern $root]} { set chain $index }
    }
  }
  if {$chain < 0} { error "scan: no chain is set to take the flops clocked from $root" }
  puts "scan: [llength $flops] flops clocked from $root lead chain $chain"
  lset heads $chain [concat [lindex $heads $chain] [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $flops]]
}

# SCAN ORDER
# The die is cut into upright bands. Flops of the main domain are taken band by band, up one band and down
# the next, so consecutive flops are neighbours. The second sort keeps the order of the first within a band.
set die [$block getDieArea]
set band_width [expr {double([$die dx]) / $scan_bands}]
set ordered {}
foreach inst [dict get $domains $core_root] {
  lassign [$inst getLocation] x y
  set band [expr {min($scan_bands - 1, int(($x - [$die xMin]) / $band_width))}]
  set height [expr {$band % 2 ? [$die yMax] - $y : $y - [$die yMin]}]
  lappend ordered [list $band $height $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lmap item [lsort -integer -index 0 $ordered] { lindex $item 2 }]

# STITCH
# Chain k runs from scan_in[k] to scan_out[k]. Where scan_in[k] leads into a partition, the partition's
# chain is taken into chain k. The old driver of scan_out[k], a tie cell or the partition, is let go.
proc output_net {inst pin} {
  set q_pin [$inst findITerm $pin]
  if {[$q_pin getNet] eq "NULL"} { $q_pin connect [odb::dbNet_create $::block "[$inst getName]__scan_q"] }
  $q_pin getNet
}

# The latch is open while the launching clock is low, so the value crosses half a period later. It and its
# tie cell start where the launching flop is and are legalized with the rest.
proc lockup_latch {name data clock beside} {
  set latch [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_tiehi] "${name}__tie"]
  foreach cell [list $latch $tie] {
    $cell setLocation {*}[$beside getLocation]
    $cell setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $::block "${name}__reset_n"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  output_net $latch Q
}

# Buffers and tie cells left driving nothing after a pin is taken off their net are removed, back to the
# first cell that still has another load.
proc prune {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} return
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} return
    set input [expr {[string match sg13g2_buf_* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The input pin of a partition that a net reaches, through the buffers that placement put on it.
proc partition_pin {net} {
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} { return $iterm }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend open [[$inst findITerm X] getNet] }
    }
  }
  return ""
}

# Every chain gets the same number of flops, its leading domains counted in.
set total [expr {[llength $ordered] + [llength [concat {*}$heads]]}]
set per_chain [expr {int(ceil(double($total) / $scan_chains))}]
set latches 0
set next 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [lindex $heads $chain]
  set take [expr {max(0, min($per_chain - [llength $head], [llength $ordered] - $next))}]
  set main [lrange $ordered $next [expr {$next + $take - 1}]]
  incr next $take

  # A chain led by another domain starts on one flop of the main domain, and the lockup latch follows it.
  # The scan ports are budgeted against clk_core in every mode, so the port must meet a clk_core register
  # and not the falling-edge clk_plc flop at the head of the mux synchronizers. A synchronizer's first
  # stage is passed over, so that it drives no lockup latch.
  set lead -1
  if {[llength $head]} {
    for {set index 0} {$index < [llength $main] && $lead < 0} {incr index} {
      set name [[lindex $main $index] getName]
      if {![llength [lmap pattern $scan_not_last { expr {[string match $pattern $name] ? 1 : [continue]} }]]} { set lead $index }
    }
  }
  if {$lead >= 0} {
    set members [concat [lindex $main $lead] $head [lreplace $main $lead $lead]]
  } else {
    set members [concat $head $main]
  }

  # A synchronizer's first stage never ends a chain or the part of it ahead of a partition, since a
  # tester would read a value that may be metastable. It trades places with its neighbour.
  foreach last [list [expr {([llength $members] + 1) / 2 - 1}] [expr {[llength $members] - 1}]] {
    set name [[lindex $members $last] getName]
    if {[llength [lmap pattern $scan_not_last { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
      set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
    }
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set feed [$port getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $feed
  }
  set partition_pin [partition_pin $feed]
  if {$partition_pin ne ""} {
    set old [$partition_pin getNet]
    $partition_pin disconnect
    prune $old
  }

  # A chain that passes a partition has half of the top's flops before it and half after it, so that
  # neither scan port is wired straight to a partition across the die.
  set before [expr {$partition_pin eq "" ? [llength $members] : ([llength $members] + 1) / 2}]
  set domain ""
  set clock ""
  set previous ""
  set index 0
  foreach inst $members {
    if {$index == $before} {
      $partition_pin connect $feed
      set exit [[$partition_pin getInst] findITerm [string map {scan_in scan_out} [[$partition_pin getMTerm] getName]]]
      set feed [$exit getNet]
      foreach bterm [$feed getBTerms] { $bterm disconnect }
      set domain ""
    }
    set this_clock [[$inst findITerm CLK] getNet]
    set this_domain [clock_root $this_clock]
    if {$domain ne "" && $this_domain ne $domain} {
      set feed [lockup_latch "scan_lockup_${chain}_[incr latches]" $feed $clock $previous]
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $feed
    set feed [output_net $inst Q]
    set domain $this_domain
    set clock $this_clock
    set previous $inst
    incr index
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  prune $old
  $out connect $feed
  if {$partition_pin ne ""} {
    puts "scan: chain $chain has $before flops ahead of [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName] and [expr {[llength $members] - $before}] after it"
  } else {
    puts "scan: chain $chain has [llength $members] flops"
  }
}
puts "scan: $latches lockup latches"

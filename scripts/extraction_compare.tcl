# Compares extractions of one routed database net by net: for each named net, the summed resistance of its
# segments, its capacitance and its wire delay (driver pin to the latest load, late rise, slow corner, with
# the constraints' derates), from each SPEF given and from two extractions made here with the flow's rules:
# one with the technology LEF's via resistances, one with the vias at a millionth of an ohm, so that the
# difference between the two is the share of the vias.
#
# Environment: CMP_ODB, CMP_SDC, CMP_LIBS (slow corner), CMP_LEF (technology LEF), CMP_RULES (extraction rules),
# CMP_NETS (net names), CMP_SPEFS (label=file ...), CMP_OUT (folder), CMP_THREADS.
# Anything missing stops the script with an error.
foreach name {CMP_ODB CMP_SDC CMP_LIBS CMP_LEF CMP_RULES CMP_NETS CMP_SPEFS CMP_OUT CMP_THREADS} {
  if {![info exists ::env($name)]} { error "extraction compare: $name is not set" }
}
set out $::env(CMP_OUT)
file mkdir $out
set_thread_count $::env(CMP_THREADS)

# The technology LEF's cut resistances, read before the database replaces the technology.
read_lef $::env(CMP_LEF)
set cut_ohms [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} { dict set cut_ohms [$layer getName] [$layer getResistance] }
}
if {![dict size $cut_ohms]} { error "extraction compare: no cut resistance in $::env(CMP_LEF)" }

foreach lib $::env(CMP_LIBS) { read_liberty $lib }
read_db $::env(CMP_ODB)
read_sdc $::env(CMP_SDC)
set_propagated_clock [all_clocks]
set tech [ord::get_db_tech]

# EXTRACTIONS
proc extract_with {file ohms} {
  dict for {name value} $ohms { [$::tech findLayer $name] setResistance $value }
  extract_parasitics -ext_model_file $::env(CMP_RULES)
  write_spef $file
}
extract_with $out/kit_vias.spef $cut_ohms
extract_with $out/no_vias.spef [dict map {name value} $cut_ohms { expr {1e-6} }]
set spefs [list kit_vias $out/kit_vias.spef no_vias $out/no_vias.spef]
foreach item $::env(CMP_SPEFS) {
  if {![regexp {^([^=]+)=(.+)$} $item -> label file] || ![file exists $file]} { error "extraction compare: no SPEF in '$item'" }
  lappend spefs $label $file
}

# SPEF TOTALS
# Summed segment resistance in ohms and total capacitance in fF of each named net, with the file's C_UNIT.
proc spef_totals {file nets} {
  set wanted [dict create]
  foreach net $nets { dict set wanted [string map {\\ {}} $net] 1 }
  set names [dict create]
  set totals [dict create]
  set channel [open $file]
  set state ""
  set scale 1.0
  while {[gets $channel line] >= 0} {
    if {[string match {\*C_UNIT*} $line]} {
      lassign $line - value unit
      set scale [expr {$value * [dict get {PF 1000.0 FF 1.0} $unit]}]
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set state map
    } elseif {[string match {\*D_NET*} $line]} {
      lassign $line - id cap
      set net [string map {\\ {}} [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
      set state [expr {[dict exists $wanted $net] ? "net" : "skip"}]
      if {$state eq "net"} { dict set totals $net [list [expr {$cap * $scale}] 0.0 0] }
    } elseif {$state eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> id name]} {
      dict set names $id $name
    } elseif {$state eq "net" && [string match {\*RES*} $line]} {
      set state res
    } elseif {$state eq "res" && [string match {\*END*} $line]} {
      set state ""
    } elseif {$state eq "res" && [llength $line] == 4} {
      lassign [dict get $totals $net] cap ohms segments
      dict set totals $net [list $cap [expr {$ohms + [lindex $line 3]}] [incr segments]]
    }
  }
  close $channel
  foreach net $nets {
    if {![dict exists $totals [string map {\\ {}} $net]]} { error "extraction compare: $net is not in $file" }
  }
  return $totals
}

# WIRE DELAY
proc wire_delay {net} {
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $pin }
  }
  if {$driver eq "" || ![llength $loads]} { error "extraction compare: $net has no driver or no load" }
  set start [get_property $driver arrival_max_rise]
  set latest 0.0
  foreach load $loads { set latest [expr {max($latest, [get_property $load arrival_max_rise] - $start)}] }
  list [llength $loads] $latest
}

set report [open $out/compare.txt w]
puts $report [format "%-12s %-60s %6s %9s %9s %5s %9s" extraction net loads "R (ohm)" "C (fF)" segs "wire (ps)"]
foreach {label file} $spefs {
  set totals [spef_totals $file $::env(CMP_NETS)]
  read_spef $file
  foreach net $::env(CMP_NETS) {
    lassign [dict get $totals [string map {\\ {}} $net]] cap ohms segments
    lassign [wire_delay $net] loads delay
    set line [format "%-12s %-60s %6d %9.1f %9.2f %5d %9.1f" $label $net $loads $ohms $cap $segments [expr {1000 * $delay}]]
    puts $report $line
    puts $line
  }
}
close $report

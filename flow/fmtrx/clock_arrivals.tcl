# ARRIVALS
# Times are in ns from the mux output, slow corner, early and late with the derates of the constraints.
set clock_root_pin [get_full_name [get_property [get_clocks clk_core] sources]]

proc arrival {pin} {
  set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene slow] : {}}]
  with_output_to_variable text { report_arrival {*}$scene -digits 4 $pin }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
  list $early $late
}

proc slew_at {pin} {
  with_output_to_variable text { report_slews $pin }
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return 0.0 }
  return $late
}

# The partition's own tree, as its timing view gives it: min and max clock tree path against input slew.
proc view_tree_paths {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set at [string first {pin("clk_core")} $text]
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set body [string range $text [string first "timing_type : $type" $text $at] end]
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $body -> template values
    set table [string range $text [string first "lu_table_template($template)" $text] end]
    regexp {index_1\("([^"]+)"\)} $table -> slews
    dict set paths $type [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $values] ,]]
  }
  return $paths
}

proc interpolate {table x} {
  lassign $table xs ys
  for {set i 1} {$i < [llength $xs] - 1 && [lindex $xs $i] < $x} {incr i} {}
  set x0 [lindex $xs $i-1]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys $i-1]
  set y1 [lindex $ys $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set view_paths [view_tree_paths [lindex [lmap lib $::env(FLOW_MACRO_LIBS) {
  expr {[string match *${partition_master}_slow.lib $lib] ? $lib : [continue]}
}] 0]]

# {early late} at a sink, a partition pin counting through to the partition's registers, or {} unclocked.
proc sink_times {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set times [arrival $name]
  if {![llength $times]} { return {} }
  lassign $times early late
  set early [expr {$early - [lindex $::root_times 0]}]
  set late [expr {$late - [lindex $::root_times 1]}]
  if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
    set slew [slew_at $name]
    set late [expr {$late + [interpolate [dict get $::view_paths max_clock_tree_path] $slew]}]
    set early [expr {$early + [interpolate [dict get $::view_paths min_clock_tree_path] $slew]}]
  }
  list $early $late
}

proc matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

proc mid {times} { expr {([lindex $times 0] + [lindex $times 1]) / 2} }

proc update_root {} {
  set ::root_times [arrival $::clock_root_pin]
}

# Register clock pins, memory clock pins and partition clock pins in the fanout of a pin, through the tree's
# buffers and the clock gates.
proc clock_sinks {iterm} {
  set net [$iterm getNet]
  set found {}
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT" || [$load getSigType] in {POWER GROUND}} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *slgcp* [$master getName]])} {
      lappend found $load
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend found {*}[clock_sinks $out] }
    }
  }
  return $found
}

# Registers that take an input port or drive an output port, through combinational cells.
proc port_registers {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![matches [$bterm getName] $patterns]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne [expr {$input ? "INPUT" : "OUTPUT"}]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[$master isSequential]} { lappend found $inst; continue }
          foreach other [$inst getITerms] {
            if {[$other getIoType] ne [expr {$input ? "OUTPUT" : "INPUT"}] || [$other getNet] eq "NULL"} continue
            if {[[$other getNet] getSigType] eq "SIGNAL"} { lappend next [$other getNet] }
          }
        }
      }
      set nets $next
    }
  }
  lsort -unique $found
}

# CLOCK REPORT
# Every sink by class, with the spine's share, the longest branch below the hub and the skew. The derated
# skew takes the late arrival of one sink against the early arrival of another and gives back the spine,
# which both share.
proc clock_report {file hub_pin} {
  update_root
  set hub [arrival $hub_pin]
  set hub_early [expr {[lindex $hub 0] - [lindex $::root_times 0]}]
  set hub_late [expr {[lindex $hub 1] - [lindex $::root_times 1]}]
  set hub_mid [expr {($hub_early + $hub_late) / 2}]
  set ports [dict create]
  dict for {group patterns} $::tree_port_groups {
    foreach inst [port_registers $patterns] { dict set ports [$inst getName] $group }
  }
  set classes [dict create]
  set out [open $file w]
  puts $out [format "%-60s %-10s %8s %8s %8s" sink class early late mid]
  foreach iterm [clock_sinks [[$::block findInst [lindex [split $::clock_root_pin /] 0]] findITerm [lindex [split $::clock_root_pin /] 1]]] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set times [sink_times $iterm]
    if {![llength $times]} { continue }
    if {[$master getName] eq $::partition_master} {
      set class partition
    } elseif {[$master isBlock]} {
      set class memory
    } elseif {[dict exists $ports [$inst getName]]} {
      set class [dict get $ports [$inst getName]]
    } else {
      set class register
    }
    dict lappend classes $class $times
    puts $out [format "%-60s %-10s %8.3f %8.3f %8.3f" "[$inst getName]/[[$iterm getMTerm] getName]" $class {*}$times [mid $times]]
  }
  puts $out ""
  set all_early {}
  set all_late {}
  set all_mid {}
  set summary {}
  foreach class [lsort [dict keys $classes]] {
    set list [dict get $classes $class]
    set early [lmap times $list { lindex $times 0 }]
    set late [lmap times $list { lindex $times 1 }]
    set mids [lmap times $list { mid $times }]
    lappend all_early {*}$early
    lappend all_late {*}$late
    lappend all_mid {*}$mids
    set line [format "%-10s %5d sinks  mid %.3f to %.3f (mean %.3f)  early from %.3f  late to %.3f" $class [llength $list] \
      [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    lappend summary $line
  }
  set skew [expr {[tcl::mathfunc::max {*}$all_mid] - [tcl::mathfunc::min {*}$all_mid]}]
  set derated [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early] - ($hub_late - $hub_early)}]
  set branch [expr {[tcl::mathfunc::max {*}$all_mid] - $hub_mid}]
  lappend summary [format "spine      mux output to hub %.3f ns (early %.3f, late %.3f)" $hub_mid $hub_early $hub_late]
  lappend summary [format "branches   longest below the hub %.3f ns" $branch]
  lappend summary [format "skew       %.3f ns nominal, %.3f ns with derates less the shared spine" $skew $derated]
  foreach line $summary { puts $out $line }
  close $out
  return $summary
}

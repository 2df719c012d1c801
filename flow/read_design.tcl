# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The flow platform's views, which sign-off reads too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
# The technology LEF's resistance of each cut layer, read before a database replaces the technology.
set cut_ohms [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} { dict set cut_ohms [$layer getName] [$layer getResistance] }
}
if {![dict size $cut_ohms]} { error "read_design: no cut layer resistance in the technology LEF" }
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_MACRO_LEFS) { read_lef $lef }
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
if {[info exists ::env(FLOW_MACRO_LIBS_FAST)]} {
  # Stages that repair hold see the fast corner beside the slow one, where hold binds.
  define_corners slow fast
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib $::env(FLOW_MACRO_LIBS) { read_liberty -corner slow $lib }
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach lib $::env(FLOW_MACRO_LIBS_FAST) { read_liberty -corner fast $lib }
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach lib $::env(FLOW_MACRO_LIBS) { read_liberty $lib }
}

# DESIGN
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(FLOW_TOP)
} else {
  read_db $::env(FLOW_INPUT)
}
# A pattern that matches nothing is only a warning to the timer, so it stops the stage here.
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} { error "constraints: a pattern in $::env(FLOW_SDC) matches nothing" }
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# VIA RESISTANCE
# The platform's RC settings give Via1 to Via4 2 ohm, TopVia1 0.4 and TopVia2 0.22, a tenth of the technology
# LEF's 20, 4.0 and 2.2 ohm, and write their value in kilo-ohm onto the technology's cut layers, where the
# extraction reads it in ohm. Sign-off's extraction takes the LEF's values. The estimates (set_layer_rc, in
# kilo-ohm) and the extraction (the cut layers, in ohm) take the LEF's values here too.
dict for {name ohms} $cut_ohms {
  if {$name ne "Cont"} { set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}] }
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
set_thread_count $::env(FLOW_THREADS)
source flow/settings/common.tcl
source flow/settings/$::env(FLOW_TOP).tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]]} { set_routing_layers -signal $signal_layers }
set stage_output $::env(FLOW_OUTPUT)

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# EXTRACTION
# One extraction with the platform's rules at nominal capacitance, written as STAGE.spef, and one file for each
# corner, as sign-off takes them: the same resistance, capacitance 12% above nominal at the slow corner and
# 12% below at the fast one (the files' C_UNIT). The session's corners read their own file.
set extraction_rules $platform/IHP_rcx_patterns.rules
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc corner_spef {stem corner} {
  expr {$corner eq "typ" ? "$stem.spef" : "$stem.$corner.spef"}
}

proc write_corner_spefs {stem} {
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { error "extraction: $stem.spef has no C_UNIT of 1 PF" }
  foreach corner {slow fast} {
    set channel [open [corner_spef $stem $corner] w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::corner_cap_scale $corner] PF"]
    close $channel
  }
}

proc read_corner_spefs {stem} {
  if {[info exists ::env(FLOW_MACRO_LIBS_FAST)]} {
    foreach corner {slow fast} { read_spef -corner $corner [corner_spef $stem $corner] }
  } else {
    read_spef [corner_spef $stem $::corner]
  }
}

# The extractor runs in a session of its own on the stage's DEF, with the technology LEF's via resistances.
proc extract_corners {} {
  set lefs [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef {*}$::env(FLOW_MACRO_LEFS)]
  set script [open $::stage_output.extract.tcl w]
  foreach lef $lefs { puts $script [list read_lef $lef] }
  puts $script [list read_def $::stage_output.def]
  dict for {name ohms} $::cut_ohms { puts $script "\[\[ord::get_db_tech\] findLayer $name\] setResistance $ohms" }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::extraction_rules]
  puts $script [list write_spef $::stage_output.spef]
  close $script
  file delete -force $::stage_output.spef
  if {[catch { exec {*}$::env(FLOW_EXTRACTOR) $::stage_output.extract.tcl >& $::stage_output.extract.log } message]} {
    error "extraction: the extractor stopped, see $::stage_output.extract.log ($message)"
  }
  if {![file exists $::stage_output.spef]} { error "extraction: no $::stage_output.spef, see $::stage_output.extract.log" }
  write_corner_spefs $::stage_output
  read_corner_spefs $::stage_output
}

proc save_stage {} {
  write_db $::stage_output.odb
  write_def $::stage_output.def
}

proc stage_figures {stage} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($::dbu * $::dbu)}]
  set figures [dict create stage $stage instances [llength [$::block getInsts]] \
    cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area] \
    core_area_um2 [format %.0f $core_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    setup_wns_ns [format %.3f [sta::worst_slack -max]] setup_tns_ns [format %.3f [total_negative_slack -max]] \
    hold_wns_ns [format %.3f [sta::worst_slack -min]]]
  set file [open [file dirname $::stage_output]/${stage}_figures.txt w]
  dict for {key value} $figures { puts $file "$key $value" }
  close $file
  puts [format "%s: setup WNS %s ns, TNS %s ns, hold WNS %s ns, utilization %s%%" $stage \
    [dict get $figures setup_wns_ns] [dict get $figures setup_tns_ns] [dict get $figures hold_wns_ns] \
    [dict get $figures utilization_pct]]
}

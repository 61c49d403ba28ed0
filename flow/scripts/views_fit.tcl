# ============================================================================
# views_fit.tcl : timing model fitted to the flat port slacks
# ============================================================================

source $::env(FLOW_VARS)
source [file join [file dirname [info script]] views_ports.tcl]

set corner   $::env(VIEW_CORNER)
set written  $::env(VIEW_MODEL)
set sdc      $::env(VIEW_SDC)
set flat     $::env(VIEW_PORTS)
set model    $::env(VIEW_LIB_OUT)
set logs     $::env(VIEW_LOGS)
set run      $::env(VIEW_RUN)

# ---------------------------------------------------------------- wrapper

# Kit cells for the SDC's drivers, and the written model
set liberty_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
suppress_msg 1212
foreach lib $::flow($liberty_files) {
  read_liberty $lib
}
read_liberty $written
set cell [get_lib_cells -quiet */ebp]
if {[llength $cell] != 1} {
  error "views_fit: [llength $cell] cells named ebp in $written"
}
set flat_slacks [read_port_slacks $flat]

# The block's ports and its clock pin, without the supply pins that the
# written model gives as plain inputs
set ports {}
dict for {key value} $flat_slacks {
  dict set ports [lindex $key 0] [lindex $value 0]
}
set members {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} {
    set iterator [$pin member_iterator]
    while {[$iterator has_next]} {
      lappend members [$iterator next]
    }
    $iterator finish
  } else {
    lappend members $pin
  }
}
foreach pin $members {
  if {[get_property $pin is_clock]} {
    dict set ports [get_full_name $pin] input
  }
}

set buses {}
dict for {name direction} $ports {
  set base $name
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> base index
  set top [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
  dict set buses $base [list $direction $top]
}
set wrapper [file join $logs ebp_fit_wrapper_$corner.v]
set handle [open $wrapper w]
puts $handle "module ebp_wrapper ([join [dict keys $buses] {, }]);"
dict for {base value} $buses {
  lassign $value direction top
  puts $handle "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$base;"
}
puts $handle "  ebp u_ebp ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design ebp_wrapper
read_sdc $sdc

# ---------------------------------------------------------------- differences

set measured [file join $logs ebp_${corner}_written_ports.tsv]
write_port_slacks $measured
set model_slacks [read_port_slacks $measured]
if {[lsort [dict keys $model_slacks]] ne [lsort [dict keys $flat_slacks]]} {
  error "views_fit: the wrapper and the flat block have different ports"
}

# The SDC's cell derates scale the model's clock-to-output arcs at the top
# but not its setup and hold constraints, so an output's difference is
# divided by the derate of its side.
set derate {early 1.0 late 1.0}
set handle [open $sdc r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_timing_derate (?:-cell_delay )?-(early|late) ([0-9.]+)$} $line -> side value]} {
    dict set derate $side $value
  }
}
close $handle

# Offset of each arc (ps), rounded up to 0.001 ps towards pessimism. The
# difference is the written model's slack less the flat block's, so a
# positive one is optimism.
set offsets {}
set fit_table [file join $logs ebp_${corner}_fit.tsv]
set fit [open $fit_table w]
puts $fit [join {port edge kind flat_slack_ps written_slack_ps offset_ps} "\t"]
dict for {key value} $flat_slacks {
  lassign $key name edge side
  lassign $value direction flat_slack
  set model_slack [lindex [dict get $model_slacks $key] 1]
  if {($flat_slack eq "none") != ($model_slack eq "none")} {
    error "views_fit: $name $edge $side has slack $flat_slack in the flat block and $model_slack in the model"
  }
  if {$flat_slack eq "none"} continue
  set kind [port_arc_kind $direction $side]
  set difference [expr {$model_slack - $flat_slack}]
  switch $kind {
    input_setup - input_hold { set offset [expr {ceil($difference * 1000.0) / 1000.0}] }
    output_max { set offset [expr {ceil($difference / [dict get $derate late] * 1000.0) / 1000.0}] }
    output_min { set offset [expr {floor(-$difference / [dict get $derate early] * 1000.0) / 1000.0}] }
  }
  dict set offsets $name $kind $edge $offset
  puts $fit [join [list $name $edge $kind $flat_slack $model_slack [format %.3f $offset]] "\t"]
}
close $fit

# ---------------------------------------------------------------- model

# Table values moved by an offset, on the one-line form that
# write_timing_model gives
proc moved {line offset} {
  if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    error "views_fit: table values not on one line: $line"
  }
  set values [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $offset}]}]
  return "$head[join $values ,]$tail"
}

# A timing group with its tables moved. Offsets are keyed by table name.
proc moved_group {lines offsets} {
  set result {}
  set table ""
  foreach line $lines {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^\s*values\(} $line] && [dict exists $offsets $table]} {
      set line [moved $line [dict get $offsets $table]]
      dict incr ::moved_tables $table
    }
    lappend result $line
  }
  return $result
}

set handle [open $written r]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

# Setup and hold constraints take their offsets in place. Each output's
# clock arc is written twice, the first for the latest and the second for
# the earliest output, because one arc cannot hold both within the derates.
set ::moved_tables {}
set body {}
set pin ""
set fitted {}
for {set at 0} {$at < [llength $lines]} {incr at} {
  set line [lindex $lines $at]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    lappend body $line
    continue
  }
  if {![regexp {^\s*timing\(\) \{$} $line]} {
    lappend body $line
    continue
  }

  # Whole timing group
  set depth 0
  set group {}
  for {} {$at < [llength $lines]} {incr at} {
    set line [lindex $lines $at]
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} break
  }
  if {![regexp {timing_type : (\w+);} [join $group "\n"] -> type] || $type in {min_clock_tree_path max_clock_tree_path}} {
    lappend body {*}$group
    continue
  }
  set kinds [dict get {setup_rising input_setup hold_rising input_hold rising_edge {output_max output_min}} $type]
  foreach kind $kinds {
    if {![dict exists $offsets $pin $kind]} {
      error "views_fit: $pin has a $type arc and no flat $kind slack"
    }
    set tables [dict get {input_setup {rise rise_constraint fall fall_constraint} input_hold {rise rise_constraint fall fall_constraint}
      output_max {rise cell_rise fall cell_fall} output_min {rise cell_rise fall cell_fall}} $kind]
    if {[dict size [dict get $offsets $pin $kind]] != 2} {
      error "views_fit: $pin has a $type arc and flat $kind slacks for [dict keys [dict get $offsets $pin $kind]] only"
    }
    set table_offsets {}
    dict for {edge offset} [dict get $offsets $pin $kind] {
      dict set table_offsets [dict get $tables $edge] $offset
    }
    set moved [moved_group $group $table_offsets]

    # OpenSTA keeps one of two timing groups with the same pins, type and
    # condition. An sdf_cond sets the earliest arc apart without a 'when',
    # so both arcs stay unconditional and the timer takes the later one for
    # setup and the earlier one for hold.
    if {$kind eq "output_min"} {
      regexp {^\s*} [lindex $moved 1] indent
      set moved [linsert $moved 1 "${indent}sdf_cond : \"earliest\";"]
    }
    lappend body {*}$moved
    dict set fitted $pin $kind 1
  }
}

# Every measured arc found its group
dict for {name kinds} $offsets {
  dict for {kind edges} $kinds {
    if {![dict exists $fitted $name $kind]} {
      error "views_fit: $name has a flat $kind slack and no arc in $written"
    }
  }
}

# ---------------------------------------------------------------- write

set corner_name [dict get {slow SS fast FF} $corner]
set header [list \
  "Generated by flow/scripts/views_fit.tcl. Rerun 'make views' rather than" \
  "editing this file." \
  "" \
  "Inputs: [file tail $written], written by write_timing_model in" \
  "flow/scripts/views.tcl from the final database of run $run" \
  "([file tail $::env(VIEW_ODB)]) with ebp.spef and [file tail $sdc] less its" \
  "driving cells, and [file tail $flat], the port slacks of the flat" \
  "netlist ebp.v with ebp.spef and [file tail $sdc] whole" \
  "(flow/scripts/views_flat.tcl)." \
  "" \
  "Each setup and hold constraint and each clock-to-output table is moved" \
  "by its arc's slack difference between the flat netlist and the written" \
  "model in a one-instance wrapper with the same SDC, rounded up to" \
  "0.001 ps. The clock-to-output tables count on the SDC's cell derates" \
  "(early [dict get $derate early], late [dict get $derate late]) being applied to the block at the top." \
  "Every output has two clock arcs, the latest first and the earliest" \
  "second."]

set handle [open $model w]
puts $handle "/* [string repeat = 74]"
puts $handle " * [file tail $model] : timing model of ebp at $corner_name"
puts $handle " * [string repeat = 74]"
puts $handle " *"
foreach line $header {
  puts $handle [string trimright " * $line"]
}
puts $handle " */"
puts $handle [join $body "\n"]
close $handle

set moved_count 0
dict for {table count} $::moved_tables {
  incr moved_count $count
}
puts [format "views_fit: %s %d arc tables moved, derates early %s late %s, wrote %s" \
  $corner $moved_count [dict get $derate early] [dict get $derate late] $model]

# ============================================================================
# rc_fit.tcl : layer RC extraction data and path correlation
# ============================================================================

# RC_FIT_STEP (extract, estimate or compare) selects the session. Estimated
# and extracted timing run in sessions of their own, so that neither set of
# parasitics can stand in for the other on a net that one of them lacks.
source $::env(FLOW_VARS)
source [file join [file dirname [info script]] .. settings.tcl]

set step     $::env(RC_FIT_STEP)
set odb_file $::env(CHECK_ODB)
set out_dir  $::env(RC_FIT_OUT)
set spef     [file join $out_dir extracted.spef]
set paths    [file join $out_dir estimated_paths.tcl]

set path_count  500
set tolerance   0.10
set target      0.90

proc give_up {message} {
  puts "FAIL  $message"
  puts "RC FIT FAIL"
  exit 1
}

if {![file exists $odb_file]} {
  give_up "database $odb_file missing"
}

# ---------------------------------------------------------------- extraction

if {$step eq "extract"} {
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Route length per layer and via count per cut layer for every routed
  # signal net. Clock nets carry a non-default rule and are marked as such,
  # so that the fit can leave them out.
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]]} {
      lappend layers [$layer getName]
    }
  }
  set cuts {}
  foreach layer $layers {
    lappend cuts [string map {M V} $layer]
  }

  set handle [open [file join $out_dir net_lengths.csv] w]
  puts $handle [join [concat net kind $layers $cuts] ,]
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    foreach name [concat $layers $cuts] {
      set length($name) 0
    }
    set layer ""
    set last ""
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
      switch -- $opcode \
        $::odb::dbWireDecoder_PATH - \
        $::odb::dbWireDecoder_SHORT - \
        $::odb::dbWireDecoder_VWIRE {
          set layer [[$decoder getLayer] getName]
          set last ""
        } \
        $::odb::dbWireDecoder_JUNCTION {
          set layer [[$decoder getLayer] getName]
          set last [$wire getCoord [$decoder getJunctionValue]]
        } \
        $::odb::dbWireDecoder_POINT - \
        $::odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          if {$last ne ""} {
            set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            incr length($layer) $run
          }
          set last $point
        } \
        $::odb::dbWireDecoder_VIA {
          set bottom [[[$decoder getVia] getBottomLayer] getName]
          incr length([string map {M V} $bottom])
          set layer [[$decoder getLayer] getName]
        } \
        $::odb::dbWireDecoder_TECH_VIA {
          set bottom [[[$decoder getTechVia] getBottomLayer] getName]
          incr length([string map {M V} $bottom])
          set layer [[$decoder getLayer] getName]
        }
    }

    set kind signal
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      set kind clock
    }
    set row [list [$net getName] $kind]
    foreach name $layers {
      lappend row [format %.4f [expr {double($length($name)) / $dbu}]]
    }
    foreach name $cuts {
      lappend row $length($name)
    }
    puts $handle [join $row ,]
    incr routed
  }
  close $handle
  if {$routed == 0} {
    give_up "no routed nets in $odb_file"
  }
  puts "      routed nets  $routed"

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit 0
}

# ---------------------------------------------------------------- timing set-up

# Setup at SS alone, with the functional constraints and the tree built
foreach lib $::flow(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc find_object {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {[llength $object] != 1} {
    set object [get_ports -quiet $pattern]
  }
  if {[llength $object] != 1} {
    give_up "pin $name of an estimated path not found"
  }
  return $object
}

# Data pins of a path, from the launching pin to the endpoint
proc data_pins {path_end} {
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  set names {}
  foreach pin [lrange $pins $start end] {
    lappend names [get_full_name $pin]
  }
  return $names
}

proc picoseconds {time} {
  return [format %.2f [sta::time_sta_ui $time]]
}

# ---------------------------------------------------------------- estimated paths

if {$step eq "estimate"} {
  source $::flow(SET_RC_TCL)
  source $::env(LAYER_RC_FIT)
  set_routing_layers -signal [join $::plan(signal_layers) -] -clock [join $::plan(clock_layers) -]
  set_global_routing_layer_adjustment [join $::plan(signal_layers) -] 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing

  set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$path_count - 1}]]
  if {[llength $ends] < $path_count} {
    give_up "[llength $ends] setup paths found, $path_count wanted"
  }

  set handle [open $paths w]
  foreach path_end $ends {
    set start_path [[$path_end path] start_path]
    puts $handle [list path [get_full_name [$path_end pin]] [picoseconds [$path_end data_arrival_time]] \
      [picoseconds [$start_path arrival]] [picoseconds [$path_end slack]] [data_pins $path_end]]
  }
  close $handle
  puts "      estimated    [llength $ends] paths, worst slack [picoseconds [[lindex $ends 0] slack]] ps"
  exit 0
}

# ---------------------------------------------------------------- extracted paths

if {$step ne "compare"} {
  give_up "unknown step $step"
}
if {![file exists $spef] || ![file exists $paths]} {
  give_up "extraction or estimated paths missing in $out_dir"
}
read_spef $spef

set estimated {}
proc path {endpoint arrival launch slack pins} {
  lappend ::estimated [list $endpoint $arrival $launch $slack $pins]
}
source $paths
if {[llength $estimated] != $path_count} {
  give_up "[llength $estimated] estimated paths read, $path_count wanted"
}

# The worst extracted paths to each endpoint are searched in one pass, and
# each estimated path is looked up among them by its pins. A path not among
# them is timed again through every one of its pins, which costs a search of
# its own, so the pass keeps several paths per endpoint.
set endpoints {}
foreach entry $estimated {
  lappend endpoints [find_object [lindex $entry 0]]
}
set per_endpoint 50
set search_start [clock seconds]
set bulk [find_timing_paths -path_delay max -to $endpoints -unique_paths_to_endpoint \
            -group_path_count [expr {$per_endpoint * $path_count}] -endpoint_path_count $per_endpoint]
puts "      search       [llength $bulk] extracted paths in [expr {[clock seconds] - $search_start}] s"
if {[llength $bulk] < $path_count} {
  give_up "[llength $bulk] extracted paths to the $path_count endpoints"
}

# Path ends live only until the next search, so their figures are copied.
foreach path_end $bulk {
  set extracted([data_pins $path_end]) [list [picoseconds [$path_end data_arrival_time]] \
    [picoseconds [[[$path_end path] start_path] arrival]]]
}

set handle [open [file join $out_dir correlation.csv] w]
puts $handle "endpoint,estimated_arrival_ps,extracted_arrival_ps,difference_pct,estimated_data_ps,extracted_data_ps,found_in_search"
set within 0
set data_within 0
set retimed 0
set rows {}
foreach entry $estimated {
  lassign $entry endpoint arrival launch slack pins
  set same 1
  if {[info exists extracted($pins)]} {
    lassign $extracted($pins) extracted_arrival extracted_launch
  } else {
    set same 0
    set through {}
    foreach name [lrange $pins 1 end-1] {
      lappend through -through [find_object $name]
    }
    set path_end [lindex [find_timing_paths -path_delay max -from [find_object [lindex $pins 0]] {*}$through \
                            -to [find_object $endpoint]] 0]
    if {$path_end eq ""} {
      give_up "estimated path to $endpoint not found in the extracted timing"
    }
    set extracted_arrival [picoseconds [$path_end data_arrival_time]]
    set extracted_launch [picoseconds [[[$path_end path] start_path] arrival]]
    incr retimed
  }
  set difference [expr {($arrival - $extracted_arrival) / $extracted_arrival}]
  set data [expr {$arrival - $launch}]
  set extracted_data [expr {$extracted_arrival - $extracted_launch}]
  if {abs($difference) <= $tolerance} {
    incr within
  }
  if {$extracted_data > 0 && abs($data - $extracted_data) <= $tolerance * $extracted_data} {
    incr data_within
  }
  lappend rows [list $endpoint $arrival $extracted_arrival [expr {100.0 * $difference}] $data $extracted_data $same \
    [expr {abs($difference)}]]
  puts $handle [join [list $endpoint $arrival $extracted_arrival [format %.2f [expr {100.0 * $difference}]] \
    [format %.2f $data] [format %.2f $extracted_data] $same] ,]
}
close $handle

# ---------------------------------------------------------------- report

puts "      worst differences of data arrival (estimated against extracted)"
puts [format "      %-64s %10s %10s %8s" endpoint "est ps" "ext ps" "diff %"]
set ranked [lsort -real -decreasing -index 7 $rows]
foreach row [lrange $ranked 0 14] {
  lassign $row endpoint arrival extracted_arrival difference
  puts [format "      %-64s %10.1f %10.1f %+8.2f" [string range $endpoint end-63 end] $arrival $extracted_arrival $difference]
}
puts "      paths        $path_count, $retimed not among the $per_endpoint worst extracted paths to their endpoint and timed again"
puts [format "      data path    %.1f %% within %.0f %% without the launch clock arrival (not judged)" \
  [expr {100.0 * $data_within / $path_count}] [expr {100 * $tolerance}]]

set share [expr {double($within) / $path_count}]
set ok [expr {$share >= $target}]
puts [format "%-4s  correlation  %.1f %% of %d paths within %.0f %% of the extracted arrival, target %.0f %%" \
  [expr {$ok ? "PASS" : "FAIL"}] [expr {100.0 * $share}] $path_count [expr {100 * $tolerance}] [expr {100 * $target}]]
if {!$ok} {
  puts "RC FIT FAIL"
  exit 1
}
puts "RC FIT PASS"

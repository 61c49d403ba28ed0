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

set inputs [dict create \
  extract  {CHECK_ODB RCX_RULES} \
  estimate {CHECK_ODB SDC_FILE LAYER_RC_FIT} \
  compare  {CHECK_ODB SDC_FILE}]
if {![dict exists $inputs $step]} {
  give_up "unknown step $step"
}
foreach name [dict get $inputs $step] {
  if {![info exists ::env($name)]} {
    give_up "$name not set"
  }
  if {![file isfile $::env($name)]} {
    give_up "$::env($name) missing"
  }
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

# The launch clock arrival is read at the rising edge of a register's clock
# pin, so a falling-edge register or a latch would be given a wrong one.
if {[llength [all_registers -fall_clock [all_clocks]]] > 0 || [llength [all_registers -level_sensitive]] > 0} {
  give_up "registers on a falling clock edge or latches, whose launch arrival is not read"
}

# Brackets in an instance name are escaped, and those of a bus port's bit
# are not.
proc find_object {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {[llength $object] != 1} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    set object [get_ports -quiet $pattern]
  }
  if {[llength $object] != 1} {
    give_up "pin $name of an estimated path not found"
  }
  return $object
}

proc picoseconds {time} {
  return [format %.2f [sta::time_sta_ui $time]]
}

# Figures of a path end: data arrival, slack, start kind, arrival at the
# start point and the pins from the launching register's clock pin, or from
# the input port, to the endpoint
proc path_figures {path_end} {
  set path [$path_end path]
  set start [$path start_path]
  set pins [lreverse [$path pins]]
  set index [lsearch -exact $pins [$start pin]]
  if {$index < 0} {
    give_up "start point of the path to [get_full_name [$path_end pin]] not among its pins"
  }
  set kind port
  if {$index > 0} {
    set kind register
    incr index -1
  }
  set names {}
  foreach pin [lrange $pins $index end] {
    lappend names [get_full_name $pin]
  }
  return [list [picoseconds [$path_end data_arrival_time]] [picoseconds [$path_end slack]] $kind \
    [picoseconds [$start arrival]] $names]
}

# Reading a pin's arrival ends every path end found so far, so it is called
# only once their figures are copied. An input port arrives at its input
# delay after the clock pin that the constraints refer it to, which is
# taken as its launch clock arrival.
proc launch_arrival {kind start_arrival pins} {
  if {$kind eq "port"} {
    return $start_arrival
  }
  set clock_pin [lindex $pins 0]
  if {![info exists ::launch_arrivals($clock_pin)]} {
    set ::launch_arrivals($clock_pin) [format %.2f [get_property [find_object $clock_pin] arrival_max_rise]]
  }
  return $::launch_arrivals($clock_pin)
}

# ---------------------------------------------------------------- estimated paths

if {$step eq "estimate"} {
  source $::flow(SET_RC_TCL)
  source $::env(LAYER_RC_FIT)
  # The global router leaves every net that has wires, and the estimate
  # then falls back on the guides stored in the database, which miss pins.
  # The wires and guides are therefore removed in this session, which
  # writes no database, and every net that had wires is routed again.
  set wired_nets 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wired_nets
    }
    $net clearGuides
  }
  if {$wired_nets == 0} {
    give_up "no routed net in $odb_file"
  }

  # The layers, capacity and congestion iterations of the flow's global
  # route, from the settings
  set_routing_layers -signal [join $::plan(signal_layers) -] -clock [join $::plan(clock_layers) -]
  foreach {layers adjustment} $::plan(grt_layer_adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_iterations $::plan(grt_congestion_iterations)
  set text [utl::teeStringEnd]
  if {![regexp {Routed nets: (\d+)} $text -> routed_nets] || $routed_nets != $wired_nets} {
    give_up "global route: [expr {[info exists routed_nets] ? $routed_nets : {no count of}}] nets routed, $wired_nets had wires"
  }
  set overflow ""
  foreach line [split $text "\n"] {
    regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow
  }
  if {$overflow eq ""} {
    give_up "global route: no congestion table"
  }

  utl::teeStringBegin
  estimate_parasitics -global_routing
  set text [utl::teeStringEnd]
  if {[regexp {EST-0026} $text]} {
    give_up "estimate: pins without a global route (EST-0026)"
  }
  puts "      routed       $routed_nets nets again, overflow $overflow"

  # The settings of the route, for the record
  set adjustments {}
  foreach {layers adjustment} $::plan(grt_layer_adjustment) {
    lappend adjustments [format {"%s": %s} $layers $adjustment]
  }
  set handle [open [file join $out_dir grt_settings.json] w]
  puts $handle [format {{"signal_layers": "%s", "clock_layers": "%s", "layer_adjustment": {%s}, "congestion_iterations": %d, "nets_routed": %d, "overflow": %d}} \
    [join $::plan(signal_layers) -] [join $::plan(clock_layers) -] [join $adjustments ", "] $::plan(grt_congestion_iterations) \
    $routed_nets $overflow]
  close $handle

  set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$path_count - 1}]]
  if {[llength $ends] < $path_count} {
    give_up "[llength $ends] setup paths found, $path_count wanted"
  }

  set figures {}
  foreach path_end $ends {
    lappend figures [list [get_full_name [$path_end pin]] {*}[path_figures $path_end]]
  }

  set handle [open $paths w]
  foreach entry $figures {
    lassign $entry endpoint arrival slack kind start_arrival pins
    puts $handle [list path $endpoint $arrival [launch_arrival $kind $start_arrival $pins] $slack $pins]
  }
  close $handle
  puts "      estimated    [llength $figures] paths, worst slack [lindex $figures 0 2] ps"
  exit 0
}

# ---------------------------------------------------------------- extracted paths

if {![file isfile $spef] || ![file isfile $paths]} {
  give_up "extraction or estimated paths missing in $out_dir"
}
read_spef $spef

set estimated {}
set handle [open $paths]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[catch {llength $line} size] || $size != 6 || [lindex $line 0] ne "path"
      || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]
      || [llength [lindex $line 5]] < 2} {
    give_up "unparsed line $number of $paths"
  }
  lappend estimated [lrange $line 1 end]
}
close $handle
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
  lassign [path_figures $path_end] arrival slack kind start_arrival pins
  set extracted($pins) [list $arrival $kind $start_arrival]
}

# ---------------------------------------------------------------- comparison

set handle [open [file join $out_dir correlation.csv] w]
puts $handle [join {endpoint start estimated_delay_ps extracted_delay_ps difference_pct
  estimated_launch_ps extracted_launch_ps estimated_arrival_ps extracted_arrival_ps arrival_difference_pct
  found_in_search} ,]
set within 0
set arrival_within 0
set retimed 0
set launches [dict create register {} port {}]
set rows {}
foreach entry $estimated {
  lassign $entry endpoint arrival launch slack pins
  set same 1
  if {[info exists extracted($pins)]} {
    lassign $extracted($pins) extracted_arrival kind start_arrival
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
    lassign [path_figures $path_end] extracted_arrival slack kind start_arrival
    incr retimed
  }
  set extracted_launch [launch_arrival $kind $start_arrival $pins]
  dict lappend launches $kind [list $launch $extracted_launch]
  set delay [expr {$arrival - $launch}]
  set extracted_delay [expr {$extracted_arrival - $extracted_launch}]
  if {$delay <= 0 || $extracted_delay <= 0} {
    give_up "path to $endpoint has a delay of $delay ps estimated and $extracted_delay ps extracted"
  }
  set difference [expr {($delay - $extracted_delay) / $extracted_delay}]
  set arrival_difference [expr {($arrival - $extracted_arrival) / $extracted_arrival}]
  if {abs($difference) <= $tolerance} {
    incr within
  }
  if {abs($arrival_difference) <= $tolerance} {
    incr arrival_within
  }
  lappend rows [list $endpoint $delay $extracted_delay [expr {100.0 * $difference}] $launch $extracted_launch \
    [expr {abs($difference)}]]
  puts $handle [join [list $endpoint $kind [format %.2f $delay] [format %.2f $extracted_delay] \
    [format %.2f [expr {100.0 * $difference}]] $launch $extracted_launch $arrival $extracted_arrival \
    [format %.2f [expr {100.0 * $arrival_difference}]] $same] ,]
}
close $handle

# ---------------------------------------------------------------- report

puts "      worst differences of path delay, launch clock arrival left out (estimated against extracted)"
puts [format "      %-64s %9s %9s %8s %11s %11s" endpoint "est ps" "ext ps" "diff %" "launch est" "launch ext"]
set ranked [lsort -real -decreasing -index 6 $rows]
foreach row [lrange $ranked 0 14] {
  lassign $row endpoint delay extracted_delay difference launch extracted_launch
  puts [format "      %-64s %9.1f %9.1f %+8.2f %11.1f %11.1f" [string range $endpoint end-63 end] \
    $delay $extracted_delay $difference $launch $extracted_launch]
}
puts "      paths        $path_count, $retimed not among the $per_endpoint worst extracted paths to their endpoint\
  and timed again"

# Launch clock arrival beside the judged delay
foreach kind {register port} {
  set pairs [dict get $launches $kind]
  if {[llength $pairs] == 0} {
    continue
  }
  set total 0.0
  set extracted_total 0.0
  set largest 0.0
  foreach pair $pairs {
    lassign $pair launch extracted_launch
    set total [expr {$total + $launch}]
    set extracted_total [expr {$extracted_total + $extracted_launch}]
    if {abs($launch - $extracted_launch) > abs($largest)} {
      set largest [expr {$launch - $extracted_launch}]
    }
  }
  set count [llength $pairs]
  puts [format "      launch clock %d paths from %s, %.1f ps estimated and %.1f ps extracted on average\
    (%+.1f ps, %+.1f %%), largest difference %+.1f ps (not judged)" \
    $count [expr {$kind eq "port" ? "an input port, input delay included" : "a register"}] \
    [expr {$total / $count}] [expr {$extracted_total / $count}] [expr {($total - $extracted_total) / $count}] \
    [expr {100.0 * ($total - $extracted_total) / $extracted_total}] $largest]
}
puts [format "      data arrival %.1f %% within %.0f %% with the launch clock arrival included (information only, not judged)" \
  [expr {100.0 * $arrival_within / $path_count}] [expr {100 * $tolerance}]]

set share [expr {double($within) / $path_count}]
set verdict [expr {$share >= $target ? "PASS" : "FAIL"}]
set handle [open [file join $out_dir correlation.json] w]
puts $handle [format {{"paths": %d, "tolerance": %g, "target": %g, "within": %d, "verdict": "%s"}} \
  $path_count $tolerance $target $within $verdict]
close $handle

puts [format "%-4s  correlation  %.1f %% of %d path delays within %.0f %% of the extracted delay, target %.0f %%" \
  $verdict [expr {100.0 * $share}] $path_count [expr {100 * $tolerance}] [expr {100 * $target}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

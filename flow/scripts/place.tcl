# ============================================================================
# place.tcl : repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The stitched netlist is read afresh, so that the timer builds its graph
# from the final scan connections.
read_libraries
read_db [file join $::results_dir 3_1_global_place.odb]
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal [join $::plan(signal_layers) -] -clock [join $::plan(clock_layers) -]

# ---------------------------------------------------------------- repair

estimate_parasitics -placement

# The functional SDC holds scan_en by case analysis, and the resizer leaves
# a constant net alone. Its tree to every scan flop is buffered with the
# case lifted, and the case is restored for timing repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::plan(setup_margin) -repair_tns 50

# ---------------------------------------------------------------- legal placement

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers take their supplies
global_connect

# ---------------------------------------------------------------- reports

estimate_parasitics -placement

# Band utilization by cell centre, against the floorplan's bands
proc band_report {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set height [microns [$core dy]]
  set handle [open [file join $::reports_dir 2_1_floorplan_bands.rpt] r]
  set bands {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(west|middle|east)\s+([\d.]+)\s+([\d.]+)} $line -> band x0 x1]} {
      lappend bands $band $x0 $x1
    }
  }
  close $handle
  if {[llength $bands] != 9} {
    error "place: band boundaries not read from the floorplan report"
  }
  foreach {band x0 x1} $bands {
    set area($band) 0.0
    set macro($band) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set unit [unit_of [$inst getName]]
    foreach {band x0 x1} $bands {
      if {$x < $x0 || $x >= $x1} continue
      if {[$master isBlock]} {
        set macro($band) [expr {$macro($band) + $size}]
      } else {
        set area($band) [expr {$area($band) + $size}]
        set key "$unit,$band"
        set landed($key) [expr {[info exists landed($key)] ? $landed($key) + $size : $size}]
      }
    }
  }
  set handle [open $file w]
  puts $handle [format "%-8s %9s %9s %11s %11s %8s" band x0_um x1_um cells_um2 macros_um2 util_pct]
  set figures {}
  foreach {band x0 x1} $bands {
    set util [expr {100.0 * ($area($band) + $macro($band)) / (($x1 - $x0) * $height)}]
    puts $handle [format "%-8s %9.2f %9.2f %11.1f %11.1f %8.1f" $band $x0 $x1 $area($band) $macro($band) $util]
    lappend figures band_${band}_util_pct [format %.1f $util]
  }
  puts $handle ""
  puts $handle "Cell area of each unit by band (um2)"
  set units {}
  foreach key [array names landed] {
    lappend units [lindex [split $key ,] 0]
  }
  foreach unit [lsort -dictionary -unique $units] {
    set line [format "%-34s" $unit]
    foreach {band x0 x1} $bands {
      set value [expr {[info exists landed($unit,$band)] ? $landed($unit,$band) : 0.0}]
      append line [format " %10.1f" $value]
    }
    puts $handle $line
  }
  close $handle
  return $figures
}

set band_figures [band_report [file join $::reports_dir 3_place_bands.rpt]]

set flops 0
set sequential_other 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr sequential_other
  }
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 3_place_setup.rpt]
set drv_file [file join $::reports_dir 3_place_drv.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $drv_file
set handle [open $drv_file r]
set drv_violations [regexp -all {VIOLATED} [read $handle]]
close $handle

write_summary 3_place [concat [timing_figures] [utilization_figures] $band_figures \
  [list drv_violations $drv_violations scan_flops $flops other_flops $sequential_other \
        scan_chains $::plan(scan_chains)]]

# ---------------------------------------------------------------- checks

check_grid
finish_stage 3_place
save_stage 3_place
write_def [file join $::results_dir 3_place.def]

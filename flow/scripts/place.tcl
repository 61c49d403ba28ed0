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

# ---------------------------------------------------------------- port buffers

# Every input but the clock and every output gets a buffer at its pin, so
# that the block's input capacitance and output drive do not depend on the
# logic behind them, and repair and the tree see them. buffer_ports skips
# scan_en, which the case analysis holds, so it is buffered by name. Setup
# repair skips buffer removal from here on, so that the port buffers stay.
set primary [lindex $::flow(VT_LIST) 0]
set suffix  [string range $primary 0 end-2]
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$suffix
set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell BUFx4_ASAP7_75t_$suffix -buffer_name scan_en_port_buffer

set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "clk" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr port_buffers
  }
}
puts "place: [expr {[llength [$block getInsts]] - $before}] port buffers inserted, $port_buffers at their pins"

# ---------------------------------------------------------------- scan enable tree

# Left to repair_design, the 9,000 scan enable loads hang on one chain of
# buffers (2.7 ns in Layout 4). Instead the loads are halved across the
# longer side of their box until a leaf holds at most scan_en,leaf, and a
# buffer goes to the centre of each leaf, of each group of leaves and of
# the whole net.
proc split_loads {loads path} {
  if {[llength $loads] <= $::plan(scan_en,leaf)} {
    lappend ::scan_enable_leaves [list $path $loads]
    return
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  split_loads [lrange $sorted 0 [expr {$half - 1}]] ${path}0
  split_loads [lrange $sorted $half end] ${path}1
}

# Buffer the pins at their centre, and return the new buffer's input pin
proc buffer_loads {pins cell name} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pins]
  set location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
  insert_buffer -load_pins $pins -buffer_cell $cell -location $location -buffer_name $name -net_name $name
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/A]
    }
  }
  error "place: no driver on [$net getName] after buffering"
}

set enable_port_buffer [get_cells scan_en_port_buffer*]
set enable_net [get_nets -of_objects [get_pins [get_full_name $enable_port_buffer]/Y]]
set ::scan_enable_leaves {}
set loads {}
foreach pin [get_pins -of_objects $enable_net -filter "direction == input"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lappend loads [list $x $y $pin]
}
split_loads $loads ""

set leaf_inputs {}
foreach leaf $::scan_enable_leaves {
  lassign $leaf path members
  set group [string range $path 0 [expr {$::plan(scan_en,group_depth) - 1}]]
  dict lappend leaf_inputs $group \
    [buffer_loads [lmap load $members {lindex $load 2}] $::plan(scan_en,leaf_cell) scan_en_leaf]
}
set group_inputs {}
dict for {group inputs} $leaf_inputs {
  lappend group_inputs [buffer_loads $inputs $::plan(scan_en,group_cell) scan_en_group]
}
buffer_loads $group_inputs $::plan(scan_en,root_cell) scan_en_root
set leaf_sizes [lmap leaf $::scan_enable_leaves {llength [lindex $leaf 1]}]
puts "place: scan_en tree of [llength $loads] loads, [llength $::scan_enable_leaves] leaves of\
  [tcl::mathfunc::min {*}$leaf_sizes] to [tcl::mathfunc::max {*}$leaf_sizes], [dict size $leaf_inputs] groups, one root"

# ---------------------------------------------------------------- repair

estimate_parasitics -placement

# The functional SDC holds scan_en by case analysis, and the resizer leaves
# a constant net alone. The tree is repaired for slew and load with the
# case lifted, and the case is restored for timing repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::plan(setup_margin,place) -repair_tns 50 -skip_buffer_removal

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
  [list drv_violations $drv_violations port_buffers $port_buffers scan_flops $flops other_flops $sequential_other \
        scan_chains $::plan(scan_chains)]]

# ---------------------------------------------------------------- checks

check_grid
finish_stage 3_place
save_stage 3_place
write_def [file join $::results_dir 3_place.def]

# ============================================================================
# floorplan.tcl : outline, bands, macros, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

# ---------------------------------------------------------------- design

read_libraries
read_verilog [file join $::results_dir 1_2_yosys.v]
link_design ebp
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- synthesized netlist

# Flops count at the area of their scan twin, which the floorplan stage
# puts in before placement.
set total_cells 0
set total_flops 0
set total_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set unit [unit_of [$inst getName]]
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_flops($unit) 0
    set unit_area($unit) 0.0
    set unit_scan($unit) 0.0
  }
  set scan_area $area
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr unit_flops($unit)
    incr total_flops
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  set unit_scan($unit) [expr {$unit_scan($unit) + $scan_area}]
  incr total_cells
  set total_area [expr {$total_area + $area}]
}

set handle [open [file join $::reports_dir 1_synth_units.rpt] w]
puts $handle [format "%-34s %8s %7s %10s %10s %-7s" unit cells flops area_um2 scan_um2 band]
set scan_total 0.0
set lane_cells 0
set lanes 0
foreach unit [lsort -dictionary [array names unit_cells]] {
  puts $handle [format "%-34s %8d %7d %10.1f %10.1f %-7s" $unit $unit_cells($unit) $unit_flops($unit) \
    $unit_area($unit) $unit_scan($unit) [band_of $unit]]
  set scan_total [expr {$scan_total + $unit_scan($unit)}]
  if {[string match g_lane* $unit]} {
    incr lane_cells $unit_cells($unit)
    incr lanes
  }
}
puts $handle [format "%-34s %8d %7d %10.1f %10.1f" total $total_cells $total_flops $total_area $scan_total]
puts $handle [format "%-34s %8d %7s %10.1f" macros $macro_count "" $macro_area]
close $handle

write_summary 1_synth [list \
  cells $total_cells \
  flops $total_flops \
  cell_area_um2 [format %.1f $total_area] \
  cell_area_scan_um2 [format %.1f $scan_total] \
  macro_area_um2 [format %.1f $macro_area] \
  lane_cells $lane_cells \
  lanes $lanes]

# ---------------------------------------------------------------- outline

# Each band holds its units' cells at scan area and its macros. Glue logic
# at the top level is divided among them in proportion.
foreach band $::plan(bands) {
  set content($band) 0.0
}
set glue 0.0
foreach unit [array names unit_scan] {
  set band [band_of $unit]
  if {$band eq ""} {
    if {$unit ne "top"} {
      error "floorplan: unit $unit belongs to no band"
    }
    set glue [expr {$glue + $unit_scan($unit)}]
    continue
  }
  set content($band) [expr {$content($band) + $unit_scan($unit)}]
}
foreach role {index_queue tag_table pool} {
  set band [lindex $::plan(macro,$role) 2]
  foreach inst [find_macros $role] {
    set master [$inst getMaster]
    set content($band) [expr {$content($band) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set placed 0.0
foreach band $::plan(bands) {
  set placed [expr {$placed + $content($band)}]
}
foreach band $::plan(bands) {
  set content($band) [expr {$content($band) * ($placed + $glue) / $placed}]
}

lassign $::plan(die) die_width die_height
lassign $::plan(core) core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area $::plan(core) \
  -site $::flow(PLACE_SITE)
source $::flow(MAKE_TRACKS)

# ---------------------------------------------------------------- bands

# The frozen band edges, with the starting utilization that each band
# gets from the current netlist
set handle [open [file join $::reports_dir 2_1_floorplan_bands.rpt] w]
puts $handle [format "%-8s %9s %9s %9s %11s %8s" band x0_um x1_um width_um content_um2 util_pct]
foreach band $::plan(bands) x0 [lrange $::plan(band_edges) 0 end-1] x1 [lrange $::plan(band_edges) 1 end] {
  set band_x0($band) $x0
  set band_x1($band) $x1
  set width [expr {$x1 - $x0}]
  set band_util($band) [expr {100.0 * $content($band) / ($width * $core_height)}]
  puts $handle [format "%-8s %9.2f %9.2f %9.2f %11.1f %8.1f" $band $x0 $x1 $width $content($band) $band_util($band)]
}
set start_util [expr {100.0 * ($placed + $glue) / ($core_width * $core_height)}]
puts $handle [format "core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um, ratio %.2f" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_width / $die_height}]]
puts $handle [format "starting utilization %.1f%% of the frozen core" $start_util]
puts $handle [format "glue logic at the top level: %.1f um2, divided in proportion" $glue]
close $handle
puts [format "floorplan: starting utilization %.1f%% of the frozen core" $start_util]

# ---------------------------------------------------------------- macro placement

# Every fakeregfile pin lies on the west edge of its LEF, so a macro whose
# pins face east is mirrored about the y axis.
set index_queue [find_macros index_queue]
set tag_table   [find_macros tag_table]
set pool        [find_macros pool]
if {[llength $index_queue] != 1 || [llength $tag_table] != 1 || [llength $pool] != 4} {
  error "floorplan: macros not found by role"
}
foreach role {index_queue tag_table pool} {
  set sides [lindex $::plan(macro,$role) 3]
  set index 0
  foreach inst [find_macros $role] {
    set name [string map {"\\" ""} [$inst getName]]
    set origin {}
    foreach {pattern x y} $::plan(macro_origins) {
      if {[string match $pattern $name]} {
        set origin [list $x $y]
      }
    }
    if {![llength $origin]} {
      error "floorplan: no frozen origin for $name"
    }
    set side [lindex $sides [expr {min($index, [llength $sides] - 1)}]]
    $inst setOrient [expr {$side eq "east" ? "MY" : "R0"}]
    $inst setLocation [dbu [lindex $origin 0]] [dbu [lindex $origin 1]]
    $inst setPlacementStatus FIRM
    incr index
  }
}

# Keep-outs, clipped to the core
set halo $::plan(macro_halo)
foreach inst [concat $index_queue $tag_table $pool] {
  set box [$inst getBBox]
  set x0 [expr {max([microns [$box xMin]] - $halo, $core_x0)}]
  set y0 [expr {max([microns [$box yMin]] - $halo, $core_y0)}]
  set x1 [expr {min([microns [$box xMax]] + $halo, $core_x1)}]
  set y1 [expr {min([microns [$box yMax]] + $halo, $core_y1)}]
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

set handle [open [file join $::reports_dir 2_1_floorplan_macros.rpt] w]
puts $handle [format "%-44s %-20s %-6s %9s %9s %-5s" instance master orient x_um y_um pins]
foreach inst [concat $index_queue $tag_table $pool] {
  set box [$inst getBBox]
  puts $handle [format "%-44s %-20s %-6s %9.3f %9.3f %-5s" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [pin_side $inst]]
}
close $handle

# ---------------------------------------------------------------- pin placement

# Ports by edge in the order of the plan, north to south, alternating
# between the two pin layers on their own tracks.
proc edge_ports {patterns} {
  set block [ord::get_db_block]
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach name $names {
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
        lappend group $name
      }
    }
    if {![llength $group]} {
      error "floorplan: pin pattern $pattern matches no port"
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  return $ordered
}

proc track_positions {layer_name} {
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer_name]]
  return [lsort -integer -unique [$grid getGridY]]
}

proc nearest_free {positions target used_name} {
  upvar $used_name used
  set best ""
  foreach position $positions {
    if {[info exists used($position)]} continue
    if {$best eq "" || abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  set used($best) 1
  return $best
}

proc place_edge {side patterns x_centre top bottom} {
  set ports [edge_ports $patterns]
  set count [llength $ports]
  set pitch [expr {($top - $bottom) / max($count - 1, 1)}]
  foreach layer $::plan(pin_layers) {
    set tracks($layer) [track_positions $layer]
  }
  set tech [ord::get_db_tech]
  set index 0
  foreach name $ports {
    set layer [lindex $::plan(pin_layers) [expr {$index % [llength $::plan(pin_layers)]}]]
    set y [nearest_free $tracks($layer) [dbu [expr {$top - $index * $pitch}]] used_$layer]
    set width [microns [[$tech findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer \
      -location [list $x_centre [microns $y]] \
      -pin_size [list $::plan(pin_length) $width] -force_to_die_boundary
    incr index
  }
  return $ports
}

set pin_top    [expr {$core_y1 - 0.5}]
set pin_bottom [expr {$core_y0 + 0.5}]
set west_ports [place_edge west $::plan(pins,west) [expr {$::plan(pin_length) / 2}] $pin_top $pin_bottom]
set east_ports [place_edge east $::plan(pins,east) [expr {$die_width - $::plan(pin_length) / 2}] $pin_top $pin_bottom]

set all_ports [lmap bterm [$block getBTerms] {$bterm getName}]
foreach name $all_ports {
  if {[lsearch -exact $west_ports $name] < 0 && [lsearch -exact $east_ports $name] < 0} {
    stage_fail "port $name has no edge in the pin plan"
  }
}

# ---------------------------------------------------------------- scan flops

set swapped [swap_scan_flops]
puts "floorplan: $swapped flops swapped for scan flops"

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- reports and checks

set figures [concat [list die_width_um [format %.2f $die_width] die_height_um [format %.2f $die_height] \
  core_width_um [format %.2f $core_width] core_height_um [format %.2f $core_height] \
  scan_flops $swapped start_utilization_pct [format %.1f $start_util]] [utilization_figures] [timing_figures]]
foreach band $::plan(bands) {
  lappend figures band_${band}_um [format "%.2f..%.2f" $band_x0($band) $band_x1($band)]
  lappend figures band_${band}_start_pct [format %.1f $band_util($band)]
}
write_summary 2_1_floorplan $figures
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $::reports_dir 2_1_floorplan_setup.rpt]

finish_stage 2_1_floorplan
save_stage 2_1_floorplan

# ============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_libraries
read_db [file join $::results_dir 5_2_route.odb]
set ::clock_tree_built 1
read_constraints
backend_layers

# The routed wires' extraction, as the sign-off timer reads it
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::objects_dir 5_2_route.spef]
}
report_stage_timing "routed, before repair"

set setup_margin 2
set hold_margin  4
set block [ord::get_db_block]

# ---------------------------------------------------------------- port buffers

# An input port that meets logic gets a buffer of its own, placed at the pin,
# so that its load and the block's input capacitance do not depend on the
# logic behind it. Ports whose loads are all buffers already have one.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk" || [$net isSpecial]} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    lappend port_buffers [$bterm getName]
  }
}
puts "eco: port buffers for [llength $port_buffers] inputs: $port_buffers"

# ---------------------------------------------------------------- what needs repair

set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack  [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
# Neither Liberty nor the SDC limits fanout, and counting fanout then
# crashes the timer.
set drv [sta::max_slew_violation_count]
incr drv [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
  $setup_slack $hold_slack $drv]

set repaired 0
if {[llength $port_buffers] || $setup_slack < $setup_margin || $hold_slack < $hold_margin || $drv > 0} {
  set repaired 1
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  foreach port $port_buffers {
    set bterm [$block findBTerm $port]
    set buffer ${port}_port_buffer
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $buffer
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      error "eco: $port drives [llength $loads] pins after its buffer was inserted"
    }
    set inst [[lindex $loads 0] getInst]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
  }

  # Nets that an edit creates have no extracted parasitics, and the timer
  # falls back to wire-load models on them, so repair works on placement
  # estimates of every net. Setup keeps 6 ps more margin for the difference
  # between those estimates and the extraction.
  estimate_parasitics -placement
  report_stage_timing "placement estimates, port buffers inserted"
  repair_design
  repair_timing -setup -setup_margin [expr {$setup_margin + 6}] -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {$setup_margin + 6}] -verbose
  report_stage_timing "placement estimates, after repair"

  # Only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a new, resized or moved cell are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[info exists before($name)] && $before($name) eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  # With no net touched, detailed_route would still route the whole block
  # again from its guides (an hour), so the routed wires are kept.
  if {[dict size $touched] == 0} {
    set repaired 0
  } else {
    detailed_route -output_drc [file join $::reports_dir 5_3_eco_drc.rpt] -verbose 1
    set violations [drt::detailed_route_num_drvs]
    if {$violations != 0} {
      stage_fail "$violations routing violations after the repair"
    }
    global_connect
  }
}

# ---------------------------------------------------------------- checks

if {![design_is_routed -verbose]} {
  stage_fail "unrouted nets remain"
}
check_legal_placement
check_grid
close_stage 5_3_eco

# ---------------------------------------------------------------- reports

if {$repaired} {
  extract_and_annotate [file join $::objects_dir 5_3_eco.spef]
} else {
  file copy -force [file join $::objects_dir 5_2_route.spef] [file join $::objects_dir 5_3_eco.spef]
}
report_stage_timing "extracted, after repair"
write_summary 5_3_eco [concat [timing_figures] [utilization_figures] \
  [list repaired $repaired port_buffers [llength $port_buffers] hold_buffers [count_instances_like hold*]]]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 5_3_eco_hold.rpt]

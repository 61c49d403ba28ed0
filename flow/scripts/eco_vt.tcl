# ============================================================================
# eco_vt.tcl : Vt swaps on the extracted timing after the ECO
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_libraries
read_db [file join $::results_dir 5_3_eco.odb]
set ::clock_tree_built 1
read_constraints
backend_layers

foreach corner {slow fast} {
  read_spef -corner $corner [file join $::objects_dir 5_3_eco.spef]
}
report_stage_timing "after the ECO, extracted"

set block [ord::get_db_block]
set swap_file [file join $::results_dir 5_4_eco_swaps.txt]
set setup_margin 3

# ---------------------------------------------------------------- choice

# The resizer chooses the swaps in a session of their own, because its swaps
# drop the wires of every net on the cell. An LVT and an RVT cell of one
# function share footprint and pins, so the same swap made directly on the
# database keeps the wiring.
if {[info exists ::eco_vt_step] && $::eco_vt_step eq "choose"} {
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }
  if {[sta::worst_slack -max -corner slow] < $setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -verbose
  }
  set handle [open $swap_file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      error "eco_vt: the choice added $name"
    }
    if {$before($name) ne [[$inst getMaster] getName]} {
      puts $handle [list $name $before($name) [[$inst getMaster] getName]]
    }
  }
  close $handle
  exit
}

# ---------------------------------------------------------------- swaps

set handle [open $swap_file r]
set swaps [split [string trim [read $handle]] "\n"]
close $handle
foreach line $swaps {
  if {$line eq ""} continue
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco_vt: $name is not a $old"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
}
puts "eco_vt: [llength $swaps] cells swapped to another Vt"

# ---------------------------------------------------------------- checks

if {![design_is_routed -verbose]} {
  stage_fail "unrouted nets remain"
}
check_legal_placement
check_grid
close_stage 5_4_eco

# ---------------------------------------------------------------- reports

extract_and_annotate [file join $::objects_dir 5_4_eco.spef]
report_stage_timing "after the swaps, extracted"
write_summary 5_4_eco [concat [timing_figures] [utilization_figures] [list vt_swaps [llength $swaps]]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 5_4_eco_setup.rpt]

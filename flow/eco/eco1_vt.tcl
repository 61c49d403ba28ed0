# ============================================================================
# eco1_vt.tcl : Vt swaps on the extracted timing of the ECO 1 database
# ============================================================================

# The ECO 1 stage repairs the new logic on placement estimates, which read
# the new 16:1 selection and its routed detours better than the extraction
# does (trial H: +15.1 ps on estimates, -1.6 ps extracted). This stage
# repairs on the extraction of the routed ECO database, with Vt swaps only:
# the Vt flavours of a cell share footprint, pins and pin access, so a swap
# keeps every cell's place and every wire. The new cells and the frozen cells
# on the paths through them may swap (eco1_cone.tcl); the delay buffers ahead
# of scan inputs, the registers, the clock tree and the scan_en tree may not.
#
# As in the Vt-swap stage of the frozen flow, the resizer chooses the swaps
# in a session of its own (ECO1_VT_STEP=choose), because its swaps drop the
# wires of every net on the cell, and a second session makes the same swaps
# directly on the database.

source [file join [file dirname [info script]] .. scripts common.tcl]
source [file join [file dirname [info script]] .. scripts backend.tcl]
source [file join [file dirname [info script]] eco1_cone.tcl]

read_libraries
read_db [file join $::results_dir 6_eco1.odb]
set ::clock_tree_built 1
read_constraints
backend_layers

foreach corner {slow fast} {
  read_spef -corner $corner [file join $::results_dir 6_eco1.spef]
}
report_stage_timing "ECO database, extracted"

set block     [ord::get_db_block]
set swap_file [file join $::results_dir 6_eco1_vt_swaps.txt]

# Setup slack that the swaps aim for on the extraction, in ps. The flow's
# timer read the closest path of trial C 3.6 ps better than sign-off, and the
# stage may lose 10 ps against the frozen sign-off (+14.5 ps), so 12 ps here
# leaves about 8 ps at sign-off, 6 ps of loss.
set vt_setup_margin 12

# Setup slack that the ECO 1 stage may lose against the frozen sign-off
set eco_setup_loss [expr {double([dict get $::plan(stage_loss) eco1])}]

# The cells of the ECO, as the ECO 1 stage listed them
set new_names {}
set handle [open [file join $::reports_dir 6_eco1_cells.txt] r]
foreach line [split [read $handle] "\n"] {
  # Fields by white space: the names keep their escaped brackets
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "added"} {
    dict set new_names [lindex $fields 1] 1
  }
}
close $handle
if {[dict size $new_names] == 0} {
  error "eco1_vt: no new cells listed in 6_eco1_cells.txt"
}

# ---------------------------------------------------------------- choice

if {[info exists ::env(ECO1_VT_STEP)] && $::env(ECO1_VT_STEP) eq "choose"} {
  set free {}
  foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco1_vt: new cell $name is missing"
    }
    if {[string match *eco1_hold_* $name] || [is_flop [$inst getMaster]]} continue
    lappend free $name
  }
  set cone [eco1_cone $new_names]
  set free [concat $free $cone]
  puts "eco1_vt: [llength $free] cells may swap ([llength $cone] frozen cells on the paths through the new logic)"

  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach name $free {
    unset_dont_touch [get_cells $name]
  }
  if {[sta::worst_slack -max -corner slow] < $vt_setup_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $vt_setup_margin -sequence vt_swap -verbose
  }
  set handle [open $swap_file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      error "eco1_vt: the choice added $name"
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
set swaps {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line ne ""} { lappend swaps $line }
}
close $handle
set swapped_new 0
foreach line $swaps {
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "eco1_vt: $name is not a $old"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  if {[dict exists $new_names $name]} {
    incr swapped_new
  }
}
set swapped_frozen [expr {[llength $swaps] - $swapped_new}]
puts "eco1_vt: [llength $swaps] cells swapped to another Vt, $swapped_new new and $swapped_frozen frozen"

# ---------------------------------------------------------------- checks

if {![design_is_routed -verbose]} {
  stage_fail "unrouted nets remain"
}
check_legal_placement
check_grid
if {[catch {finish_stage 6_eco1_vt} message]} {
  write_db [file join $::results_dir 6_final-failed.odb]
  error $message
}

# ---------------------------------------------------------------- outputs

set staged [file join $::results_dir 6_final.odb.partial]
write_db $staged
write_def [file join $::results_dir 6_final.def]
write_verilog -remove_cells [physical_only_masters] [file join $::results_dir 6_final.v]
extract_and_annotate [file join $::results_dir 6_final.spef]

report_stage_timing "extracted, after the Vt swaps"

# The stage margin of ECO 1 counts from the frozen database, whose setup the
# ECO 1 stage wrote into its summary
set frozen_setup ""
set handle [open [file join $::reports_dir 6_eco1.summary] r]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "frozen_setup_ss_ps"} {
    set frozen_setup [lindex $line 1]
  }
}
close $handle
if {$frozen_setup eq ""} {
  stage_fail "6_eco1.summary has no frozen_setup_ss_ps"
}
set setup [sta::worst_slack -max -corner slow]
set loss [expr {$frozen_setup - $setup}]
puts [format "eco1_vt: setup %.1f ps, frozen %.1f ps, loss %.1f ps (margin %.1f ps)" $setup $frozen_setup $loss $eco_setup_loss]
if {$loss > $eco_setup_loss} {
  puts "eco1_vt: setup loss over the stage margin"
}

set names [dict keys $new_names]
report_checks -path_delay max -through [get_cells $names] -group_path_count 10 \
  -format full_clock_expanded > [file join $::reports_dir 6_eco1_setup.rpt]
report_checks -path_delay min -through [get_cells $names] -group_path_count 10 \
  -format full_clock_expanded > [file join $::reports_dir 6_eco1_hold.rpt]
report_checks -path_delay max -group_path_count 50 -format full_clock_expanded \
  > [file join $::reports_dir 6_final_setup.rpt]
report_checks -path_delay min -group_path_count 50 -format full_clock_expanded \
  > [file join $::reports_dir 6_final_hold.rpt]

write_summary 6_eco1_vt [concat [timing_figures] [utilization_figures] \
  [list frozen_setup_ss_ps $frozen_setup setup_loss_ps [format %.1f $loss] setup_margin_ps $eco_setup_loss \
        vt_swaps [llength $swaps] vt_swaps_new $swapped_new vt_swaps_frozen $swapped_frozen]]

file rename -force $staged [file join $::results_dir 6_final.odb]
puts "6_eco1_vt: wrote [file join $::results_dir 6_final.odb]"

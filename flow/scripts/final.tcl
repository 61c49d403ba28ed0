# ============================================================================
# final.tcl : fill, final checks, hand-off database, netlist and SPEF
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_libraries
read_db [file join $::results_dir 5_4_eco.odb]
set ::clock_tree_built 1
read_constraints
backend_layers

# ---------------------------------------------------------------- net names

# insert_buffer can give a buffer and its output net the same name. A SPEF
# reader then takes that net's inner nodes for pins of the instance and
# drops them, so such nets are renamed before anything is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances of the same name"

# ---------------------------------------------------------------- fill

filler_placement $::backend(FILL_CELLS)
check_legal_placement
global_connect

# The router's checker is not run again after fill here. In one session with
# the routed block it took 49 GB and was killed, so the routing check of
# sign-off judges the wires with the fill in place.

# ---------------------------------------------------------------- checks

if {![design_is_routed]} {
  stage_fail "unrouted nets remain"
}
set antenna_violations [check_antennas -report_file [file join $::reports_dir 6_final_antenna.rpt]]
if {$antenna_violations != 0} {
  stage_fail "$antenna_violations antenna violations"
}
check_grid
if {[catch {finish_stage 6_final} message]} {
  write_db [file join $::results_dir 6_final-failed.odb]
  error $message
}

# ---------------------------------------------------------------- views

# The database is written ahead of extraction and takes its final name
# only once the stage has finished, so that make never takes a partial
# stage for a finished one.
set staged [file join $::results_dir 6_final.odb.partial]
write_db $staged
write_def [file join $::results_dir 6_final.def]
write_verilog -remove_cells [physical_only_masters] [file join $::results_dir 6_final.v]
write_sdc [file join $::results_dir 6_final.sdc]

# Extraction drops the router's patches, so it follows every write above.
extract_and_annotate [file join $::results_dir 6_final.spef]

# ---------------------------------------------------------------- static IR drop

# The block is fed over its M9 pins, with the timer's default activity at
# SS and no macro power, so this drop is a flow estimate only.
set ir_figures {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::plan(supply_voltage,slow) : 0.0}]
  utl::teeStringBegin
  analyze_power_grid -net $net -corner slow -error_file [file join $::reports_dir 6_final_ir_$net.rpt]
  set text [utl::teeStringEnd]
  if {![regexp {Percentage drop\s*:\s*([\d.]+)} $text -> drop]} {
    error "final: no IR drop reported for $net"
  }
  lappend ir_figures ir_drop_[string tolower $net]_pct $drop
}

# ---------------------------------------------------------------- reports

report_stage_timing "extracted, final"
source [file join [file dirname [info script]] .. checks clock_report.tcl]
set clock_figures [clock_arrival_report [file join $::reports_dir 6_final_clock.rpt]]

write_summary 6_final [concat [timing_figures] [utilization_figures] $clock_figures \
  [list antenna_violations $antenna_violations \
        fill_cells [count_masters_of $::backend(FILL_CELLS)]] \
  $ir_figures]
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 6_final_setup.rpt]
report_checks -path_delay min -group_path_count 50 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 6_final_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $::reports_dir 6_final_drv.rpt]
report_cell_usage -verbose -file [file join $::reports_dir 6_final_cells.rpt]

file rename -force $staged [file join $::results_dir 6_final.odb]
puts "6_final: wrote [file join $::results_dir 6_final.odb]"

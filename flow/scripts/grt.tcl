# ============================================================================
# grt.tcl : global route, repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_libraries
read_db [file join $::results_dir 4_cts.odb]
set ::clock_tree_built 1
read_constraints
backend_layers

# ---------------------------------------------------------------- capacity

# Capacity held back per layer, from the settings
foreach {layers adjustment} $::plan(grt_layer_adjustment) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ---------------------------------------------------------------- global route

set congestion_file [file join $::reports_dir 5_1_grt_congestion.rpt]
set overflow [route_globally -congestion_iterations $::plan(grt_congestion_iterations) \
  -congestion_report_file $congestion_file]
puts "grt: overflow $overflow after the first route"

estimate_parasitics -global_routing
report_stage_timing "after global route, before repair"

# ---------------------------------------------------------------- repair on routed estimates

set setup_margin $::plan(setup_margin,grt)
set hold_margin  $::plan(hold_margin)

repair_design
global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

global_route -start_incremental
detailed_placement
set overflow [route_globally -end_incremental -congestion_report_file $congestion_file]
puts "grt: overflow $overflow after repair"

check_legal_placement
global_connect
estimate_parasitics -global_routing

# ---------------------------------------------------------------- reports

report_stage_timing "after repair"
if {$overflow != 0} {
  stage_fail "global route overflow $overflow"
}
set antenna_violations [check_antennas -report_file [file join $::reports_dir 5_1_grt_antenna.rpt]]

source [file join [file dirname [info script]] .. checks clock_report.tcl]
set clock_figures [clock_arrival_report [file join $::reports_dir 5_1_grt_clock.rpt]]

write_summary 5_1_grt [concat [timing_figures] [utilization_figures] $clock_figures \
  [list overflow $overflow antenna_violations $antenna_violations \
        hold_buffers [count_instances_like hold*]]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 5_1_grt_setup.rpt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 5_1_grt_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $::reports_dir 5_1_grt_drv.rpt]

# ---------------------------------------------------------------- checks

check_grid
close_stage 5_1_grt

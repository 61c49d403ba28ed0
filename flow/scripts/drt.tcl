# ============================================================================
# drt.tcl : detailed route and routing checks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_libraries
read_db [file join $::results_dir 5_1_grt.odb]
set ::clock_tree_built 1
read_constraints
backend_layers

if {![grt::have_routes]} {
  error "drt: 5_1_grt.odb holds no global routes"
}

# ---------------------------------------------------------------- detailed route

detailed_route \
  -output_drc [file join $::reports_dir 5_2_route_drc.rpt] \
  -output_maze [file join $::results_dir maze.log] \
  -drc_report_iter_step 10 \
  -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "drt: $violations violations after detailed route"

# ---------------------------------------------------------------- checks

if {$violations != 0} {
  stage_fail "$violations routing violations"
}
if {![design_is_routed -verbose]} {
  stage_fail "unrouted nets remain"
}
set antenna_violations [check_antennas -report_file [file join $::reports_dir 5_2_route_antenna.rpt]]
if {$antenna_violations != 0} {
  stage_fail "$antenna_violations antenna violations"
}
check_legal_placement
check_grid
close_stage 5_2_route

# ---------------------------------------------------------------- reports

# Extraction drops the router's patches, so it runs after the save.
extract_and_annotate [file join $::objects_dir 5_2_route.spef]

report_stage_timing "extracted"
source [file join [file dirname [info script]] .. checks clock_report.tcl]
set clock_figures [clock_arrival_report [file join $::reports_dir 5_2_route_clock.rpt]]

write_summary 5_2_route [concat [timing_figures] [utilization_figures] $clock_figures \
  [list route_violations $violations antenna_violations $antenna_violations]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 5_2_route_setup.rpt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > [file join $::reports_dir 5_2_route_hold.rpt]

# ============================================================================
# global_place.tcl : global placement and scan chains
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_db [file join $::results_dir 2_2_pdn.odb]
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal [join $::plan(signal_layers) -] -clock [join $::plan(clock_layers) -]

# ---------------------------------------------------------------- global placement

global_placement -timing_driven -routability_driven \
  -density $::plan(place_density) -pad_left 1 -pad_right 1

# ---------------------------------------------------------------- scan chains

set chain_file [file join $::results_dir scan_chains.txt]
set stitched [stitch_scan_chains $chain_file]
puts "global_place: $stitched scan flops in $::plan(scan_chains) chains, order in $chain_file"

# Buffers from the timing-driven passes take their supplies
global_connect

# ---------------------------------------------------------------- reports and checks

estimate_parasitics -placement
write_summary 3_1_global_place [concat [timing_figures] [utilization_figures]]

finish_stage 3_1_global_place
save_stage 3_1_global_place

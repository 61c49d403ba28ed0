# ============================================================================
# ebp_shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ---------------------------------------------------------------- clock

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

# The tester clocks shift and capture cycles alike at scan_clk and moves
# scan_en between them, so scan_en is left free. Its paths to the scan
# flops, clock gates and macro enables are timed against the shift budget,
# and the capture paths through the flops' data inputs at scan_clk.

# ---------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [get_ports {idx_valid idx_ready idx_data[*]}]
set_load 10 [get_ports {req0_* req1_*}]
set_load 10 [get_ports {ret0_* ret1_*}]
set_load 5  [get_ports {pool_*}]
set_load 5  [get_ports {rst_n scan_en scan_in[*] err_tag scan_out[*]}]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_*]

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_in  [all_inputs -no_clocks]
set shift_out [all_outputs]
set_input_delay  {*}$outside -max 5000 $shift_in
set_input_delay  {*}$outside -min 0    $shift_in
set_output_delay {*}$outside -max 5000 $shift_out
set_output_delay {*}$outside -min 0    $shift_out

# ============================================================================
# ebp_func.sdc : functional mode constraints (ps, fF)
# ============================================================================

# ---------------------------------------------------------------- clock

create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

# Functional mode holds scan_en low, so every flop captures D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set idx_ports   [get_ports {idx_valid idx_ready idx_data[*]}]
set req_ports   [get_ports {req0_* req1_*}]
set ret_ports   [get_ports {ret0_* ret1_*}]
set pool_ports  [get_ports {pool_*}]
set other_ports [get_ports {rst_n scan_en scan_in[*] err_tag scan_out[*]}]

set_load 5  $idx_ports
set_load 10 $req_ports
set_load 10 $ret_ports
set_load 5  $pool_ports
set_load 5  $other_ports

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
set outside [at_mean_arrival core_clk]

# Index stream
set idx_in  [get_ports {idx_valid idx_data[*]}]
set idx_out [get_ports idx_ready]
set_input_delay  {*}$outside -max 380 $idx_in
set_input_delay  {*}$outside -min 0   $idx_in
set_output_delay {*}$outside -max 380 $idx_out
set_output_delay {*}$outside -min 0   $idx_out

# Memory requests
set req_in  [get_ports {req0_ready req1_ready}]
set req_out [get_ports {req0_valid req0_addr[*] req0_tag[*] req1_valid req1_addr[*] req1_tag[*]}]
set_input_delay  {*}$outside -max 500 $req_in
set_input_delay  {*}$outside -min 0   $req_in
set_output_delay {*}$outside -max 500 $req_out
set_output_delay {*}$outside -min 0   $req_out

# Row returns
set ret_in  [get_ports {ret0_valid ret0_data[*] ret0_tag[*] ret1_valid ret1_data[*] ret1_tag[*]}]
set ret_out [get_ports {ret0_ready ret1_ready}]
set_input_delay  {*}$outside -max 500 $ret_in
set_input_delay  {*}$outside -min 0   $ret_in
set_output_delay {*}$outside -max 500 $ret_out
set_output_delay {*}$outside -min 0   $ret_out

# Pooled output
set pool_in  [get_ports pool_ready]
set pool_out [get_ports {pool_valid pool_data[*] pool_sample[*] pool_table[*] pool_last}]
set_input_delay  {*}$outside -max 425 $pool_in
set_input_delay  {*}$outside -min 0   $pool_in
set_output_delay {*}$outside -max 425 $pool_out
set_output_delay {*}$outside -min 0   $pool_out

# Reset, status and scan
set other_in  [get_ports {rst_n scan_en scan_in[*]}]
set other_out [get_ports {err_tag scan_out[*]}]
set_input_delay  {*}$outside -max 472 $other_in
set_input_delay  {*}$outside -min 0   $other_in
set_output_delay {*}$outside -max 472 $other_out
set_output_delay {*}$outside -min 0   $other_out

# ============================================================================
# stage_timing.tcl : worst path of each pipeline stage at SS
# ============================================================================

foreach lib [glob $env(LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)

# ---------------------------------------------------------------- clock

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# ---------------------------------------------------------------- ports

# Operands are taken to come straight from a register in the caller, so the
# input delay stands for one clock-to-output delay.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay $env(INPUT_DELAY) -clock clk $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- stages

# Registers are found through the nets their outputs drive.
proc registers {pattern} {
  set outputs [get_pins -quiet -of_objects [get_nets -quiet $pattern] -filter "direction==output"]
  if {[llength $outputs] == 0} {
    puts "ERROR no registers drive $pattern"
    exit 1
  }
  return [get_cells -of_objects $outputs]
}

foreach {stage from to} $env(STAGES) {
  set sources [expr {$from eq "inputs" ? $data_inputs : [registers $from]}]
  set sinks   [expr {$to eq "outputs" ? [all_outputs] : [registers $to]}]
  set paths   [find_timing_paths -from $sources -to $sinks -path_delay max]
  if {[llength $paths] == 0} {
    puts "ERROR no path for $stage"
    exit 1
  }
  set path [lindex $paths 0]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set slack   [sta::time_sta_ui [$path slack]]
  puts [format "STAGE %-8s %8.1f %8.1f %s" $stage $arrival $slack [get_full_name [$path pin]]]
  report_checks -from $sources -to $sinks -fields {fanout cap slew} -digits 1
}

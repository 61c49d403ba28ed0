# ============================================================================
# synth_timing.tcl : setup slack of the synthesized netlist
# ============================================================================

source [file join [file dirname [info script]] .. scripts common.tcl]

# Ideal clocks and no wires, as synthesis saw the netlist
read_libraries
read_verilog [file join $::results_dir 1_2_yosys.v]
link_design ebp
read_constraints

write_summary 1_synth_timing [timing_figures]
puts "synth timing: setup WNS [format %.1f [sta::worst_slack -max -corner slow]] ps at SS"

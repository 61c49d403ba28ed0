# ============================================================================
# ebp.toml : sign-off configuration of the ebp block
# ============================================================================

include = "signoff/ebp.limits.toml"
design  = "design.json"

[files]
synth = "build/ebp/results/1_synth.v"
odb   = "build/ebp/final/ebp_final.odb"
gds   = "build/ebp/final/ebp_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/ebp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ebp_shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = ["req0_addr[0]", "req0_addr[1]", "req0_addr[2]", "req1_addr[0]", "req1_addr[1]", "req1_addr[2]"]
reason = "rows start on 8-byte boundaries, so bits 2 to 0 of the byte address are zero (interface specification, sections 1 and 3)"

# ---------------------------------------------------------------- faults

# DR-12 tag release
[[fault]]
patch = "tests/faults/design_tag_release_at_header.patch"
fails = "bench:run/test=tagreuse"

# DR-2 drain contexts
[[fault]]
patch = "tests/faults/design_one_drain_context.patch"
fails = "bench:run/test=single+rowswitch"

# DR-1 final row's bias
[[fault]]
patch = "tests/faults/design_final_bias_left_out.patch"
fails = "bench:run/test=single+rowswitch"

# DR-5 clock gates in reset
[[fault]]
patch = "tests/faults/design_gates_closed_in_reset.patch"
fails = "bench:run/test=reset"

# DR-8 macro enables in shift
# The fault shows only in a netlist, so the build synthesizes the patched RTL
# again under the name that sign-off reads.
[[fault]]
patch = "tests/faults/design_macro_enable_in_shift.patch"
build = "make synth THREADS=4 && cp build/ebp/results/1_2_yosys.v build/ebp/results/1_synth.v"
fails = "gatesim:synth/test=reset"

# Own checks on a bad input. Stage margins read the report of the last
# make signoff, which a run into build/signoff/ebp empties first, so that
# fault and the slow layer RC ones run at a release only.
[[fault]]
name    = "scan_order_swapped"
build   = "bash tests/faults/own_scan_swap.sh"
command = "make scan-shift"
says    = "chain 2 position 17 is"
needs   = ["build/ebp/results/6_final.odb"]

[[fault]]
name    = "pool_last_unreset"
patch   = "tests/faults/own_unreset_pool_last.patch"
command = "make fourstate"
says    = "FAIL  pool_last"

[[fault]]
name    = "macro_off_origin"
build   = "openroad -exit -no_init -no_splash -threads 4 tests/faults/own_macro_moved.tcl"
command = "make check-floorplan THREADS=4"
says    = "u_macro at 114.728 51.840"
needs   = ["build/ebp/results/3_place.odb"]

[[fault]]
name    = "pin_off_edge"
build   = "openroad -exit -no_init -no_splash -threads 4 tests/faults/own_pin_north.tcl"
command = "make check-floorplan THREADS=4"
says    = "misplaced: {idx_valid (north M6)}"
needs   = ["build/ebp/results/3_place.odb"]

[[fault]]
name    = "stage_loss_over_margin"
build   = "bash tests/faults/own_stage_loss.sh"
command = "make stage-margins"
says    = "placement: lost"
needs   = ["build/ebp/results/1_2_yosys.v"]
release = true

[[fault]]
name    = "layer_rc_scaled"
patch   = "tests/faults/own_layer_rc.patch"
command = "make rc-fit"
says    = "FAIL  correlation"
needs   = ["build/ebp/results/5_2_route.odb"]
release = true

[[fault]]
name    = "layer_resistance_scaled"
patch   = "tests/faults/own_layer_rc_resistance.patch"
command = "make rc-fit"
says    = "FAIL  correlation"
needs   = ["build/ebp/results/5_2_route.odb"]
release = true

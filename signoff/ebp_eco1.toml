# ============================================================================
# ebp_eco1.toml : sign-off configuration of ECO 1, spread tables
# ============================================================================

include = "signoff/ebp.limits.toml"
name    = "ebp_eco1"
design  = "designs/ebp_eco1.json"

[files]
synth = "build/eco1/results/1_synth.v"
odb   = "build/eco1/final/ebp_final.odb"
gds   = "build/eco1/final/ebp_final.gds"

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

# ---------------------------------------------------------------- frozen layout

# The ECO changes cells and wires on M1 to M7 only. The power mesh on M8
# and M9, the outline, the pins and the clock tree stay as signed off.
[frozen]
start  = "build/ebp/final/ebp_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "functional ECO on the routed database of release 1.1, whose floorplan, clock tree and power mesh stay as signed off"
except = [
  # The 16 spread flip-flops are new sinks of their descriptors' gated clocks
  "u_request_steer.g_descriptor[*].spread*",
]

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 750

# ---------------------------------------------------------------- faults

# The design faults of release 1.1, planted in the patched copy. make
# eco1-faults writes them from tests/faults with their paths moved there.

# DR-12 tag release
[[fault]]
patch = "build/eco1/faults/design_tag_release_at_header.patch"
fails = "bench:run/test=tagreuse"

# DR-2 drain contexts
[[fault]]
patch = "build/eco1/faults/design_one_drain_context.patch"
fails = "bench:run/test=single+rowswitch"

# DR-1 final row's bias
[[fault]]
patch = "build/eco1/faults/design_final_bias_left_out.patch"
fails = "bench:run/test=single+rowswitch"

# DR-5 clock gates in reset
[[fault]]
patch = "build/eco1/faults/design_gates_closed_in_reset.patch"
fails = "bench:run/test=reset"

# DR-8 macro enables in shift
# The build synthesizes the patched copy as it stands. make eco1-synth is
# not used because its source rule may copy the sources again and so undo
# the fault.
[[fault]]
patch = "build/eco1/faults/design_macro_enable_in_shift.patch"
build = "make eco1-resynth THREADS=4"
fails = "gatesim:synth/test=reset"

# ECO 1 spread bit read from the wrong table
[[fault]]
patch = "build/eco1/faults/spread_wrong_table.patch"
fails = "bench:run/test=spread+spreadtoggle+spreadstall+spreadreset"

# Own checks on a bad input, on the ECO database and the patched copy.
# Stage margins read the report of the last make signoff, so that fault
# runs at a release only.
[[fault]]
name    = "scan_order_swapped"
build   = "bash tests/faults/eco1_scan_swap.sh"
command = "make eco1-scan-shift"
says    = "chain 2 position 17 is"
needs   = ["build/eco1/results/6_final.odb"]

[[fault]]
name    = "pool_last_unreset"
patch   = "build/eco1/faults/own_unreset_pool_last.patch"
command = "make eco1-fourstate"
says    = "FAIL  pool_last"

[[fault]]
name    = "macro_off_origin"
build   = "openroad -exit -no_init -no_splash -threads 4 tests/faults/eco1_macro_moved.tcl"
command = "make eco1-check-floorplan THREADS=4"
says    = "u_macro at 114.728 51.840"
needs   = ["build/eco1/final/ebp_final.odb"]

[[fault]]
name    = "pin_off_edge"
build   = "openroad -exit -no_init -no_splash -threads 4 tests/faults/eco1_pin_north.tcl"
command = "make eco1-check-floorplan THREADS=4"
says    = "misplaced: {idx_valid (north M6)}"
needs   = ["build/eco1/final/ebp_final.odb"]

[[fault]]
name    = "stage_loss_over_margin"
build   = "bash tests/faults/own_stage_loss.sh"
command = "make eco1-stage-margins"
says    = "placement: lost"
needs   = ["build/ebp/results/1_2_yosys.v"]
release = true

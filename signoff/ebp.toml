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

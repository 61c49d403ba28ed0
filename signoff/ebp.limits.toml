# ebp: embedding-bag gather and pooling tile, specification limits

kind  = "block"
kit   = "asap7"
cells = 100000                     # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------- ports, functional mode

[[timing.port]]
name      = "idx_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "req*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ret*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pool_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.472]           # half the period for ports without a stated budget
output_ns = [0.0, 0.472]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------- ports, shift mode

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]             # half the shift period
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------- goals

[[goal]]
figure = "row_cycles_over_plan"    # throughput: one row every 64/lanes + 1 cycles
value  = "(bench_row_cycles - 1) * bench_lanes - 64"
max    = 0

[[goal]]
figure = "bench_latency_cycles"    # last beat of a final row in, first pooled beat out
max    = 17

# ---------------------------------------------------------------- outline, fixed at RTL freeze

[[goal]]
figure = "die_area_um2"            # 193.75 x 88.29 um from 54% starting utilization
min    = 17000
max    = 17110

[[goal]]
figure = "die_aspect"              # a rectangle about 2.2:1, long axis west to east
value  = "die_width_um / die_height_um"
min    = 2.15
max    = 2.25

# Mazaruni-EBP (`ebp`)

Mazaruni-EBP is the embedding-bag gather and pooling tile of a recommendation
inference accelerator. It takes index records from the sequencer, reads int8
embedding rows over two memory request and return port pairs, dequantizes
each row with its FP16 scale, sums the rows of a bag in FP32, adds the bag's
bias sum and sends the pooled 64-element vector east in BF16. The block is one
flat level on ASAP7 with one clock of 943 ps (1.06 GHz), about 50,000 placed
cells and six register-file macros.

![Placed layout, 195.64 um x 88.83 um](runs/place.png)

The picture shows the placed block (run record Placement 1): the index queue
and the tag table on the west side, the four pooling macros in two columns
facing the lane channel in the middle, and the drain with its output FIFO in
the east band.

## Status

The block is **not signed off**. The flow runs from the RTL through placement
in CI, and `make layout` has taken it through detailed route: the router
converged to no violation, and the extracted database meets setup and hold at
both corners (run record DRT 1). The route stage then stopped in its summary
line on a script fault, since fixed but not run again, so the final stage
(fill, final database, GDS) and the first whole `signoff run` are not made
yet. The table gives each target against the latest measured result.

| Target | Specification | Measured | Run record | Commit |
|---|---|---|---|---|
| Setup at SS, func, placed | WNS no worse than -47 ps | +16.2 ps, TNS 0 | Placement 1 | 1a3ab41 |
| Setup at SS, after clock tree | WNS >= 0 | +7.3 ps, TNS 0 | CTS 4 | 9b334f1 |
| Hold at FF, after clock tree | WNS >= 0 | +13.9 ps | CTS 4 | 9b334f1 |
| Global route | no overflow | 0 overflow, +4.3 ps setup at SS, +15.0 ps hold at FF | GRT 2 | 9b334f1 |
| Detailed route, extracted | no violation, setup and hold met | 0 router violations, +20.2 ps setup at SS, +4.9 ps hold at FF | DRT 1 | 9b334f1 |
| Throughput | 64/LANES + 1 cycles a row | 17 cycles a row at LANES = 4 | bench `+test=workload` | bb5cf6f |
| Latency, last row beat in to first pooled beat out | at most 17 cycles | 4 cycles | bench `+test=workload` | bb5cf6f |
| Placed cells | about 50,000 | 53,488 placed; 57,348 after global route (624 hold buffers) | Placement 1, GRT 2 | 9b334f1 |
| Starting utilization | 54% | 54.0% (core 16,769 um2) | Placement 1 | 1a3ab41 |
| Outline | about 2.2:1, west to east | 195.64 um x 88.83 um, 2.20 | Placement 1 | 1a3ab41 |
| SLVT share | at most 32% of cells | 0% (SLVT is not in the Vt list) | Placement 1 | 1a3ab41 |
| Signal layers | M2 to M7, M8 and M9 for power | routed on M2 to M7 (0.11 mm on M7, none above); not yet judged by sign-off | DRT 1 | 9b334f1 |
| Static IR drop | at most 3% per rail | not yet measured | | |
| Estimated against extracted delay | within 10% for 90% of the worst 500 paths | 500 of 500 (100%) with the fitted layer RC; 99.6% with the platform's | Layer RC fit (`runs/rc_fit.rst`) | 398d769 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 10 of 10 runs; coverage pass; mutants 27 of 30 and 19 of 20 | `signoff run --only design,bench,coverage,mutants` | dff10bc |

## RTL freeze

The RTL is frozen at commit 2205abb, with the outline that 54% starting
utilization gives at that RTL: die 193.75 um x 88.29 um (17,106 um2), core
191.59 um x 86.13 um (16,502 um2), ratio 2.19 (run Layout 2). The floorplan
check fails on any other die. An RTL change after the freeze needs a reason
from a report, a review or a failing test. Coverage runs in CI from the
freeze on.

## Tools

The project needs the machine's EDA installation: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout and the installed `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/ebp.toml` signs the block off. The project's own scripts cover only
what that command does not measure: the scan shift simulation through every
chain, a four-state simulation after reset, the SLVT share, the core
utilization and floorplan rules, clock insertion delay and skew, and the layer
RC fit with its path correlation.

## Test command

```
make ci
```

It runs the reference model's self-test, the arithmetic unit tests, the
testbench with coverage of mutants (`signoff run --only lock,design,bench,mutants`),
the flow through placement (every stage fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan and scan check on the placed database, and `signoff run --early`
on it. It ends with a line `ci: N passed, N failed`. `.ci/run` installs what
it needs and calls it.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `ebp_pkg.sv` sets `LANES` |
| `tb/` | the top-level testbench and the register-file models |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | unit tests, own checks, vectors written by the model (`tests/cases/`) |
| `constraints/` | SDC by mode: `ebp_func.sdc`, `ebp_shift.sdc` (ps, fF) |
| `flow/` | platform set-up and its check, synthesis settings, the Tcl stages, floorplan checks |
| `signoff/` | sign-off configuration, the specification's limits, open items (`pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records and the layout picture |

## Main targets

| Target | Result |
|---|---|
| `make synth` | ORFS synthesis into `build/ebp/results/1_2_yosys.v` |
| `make place` | floorplan, grid, scan swap and stitch, placement: `3_place.odb` |
| `make layout` | clock tree, global and detailed route, fill, final database and GDS |
| `make bench`, `make mutants` | `signoff run` of the bench, with mutants |
| `make early` | `signoff run --early` on the placed database |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.

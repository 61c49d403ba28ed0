# Mazaruni-EBP (`ebp`)

Mazaruni-EBP is the embedding-bag gather and pooling tile of a recommendation
inference accelerator. It takes index records from the sequencer, reads int8
embedding rows over two memory request and return port pairs, dequantizes
each row with its FP16 scale, sums the rows of a bag in FP32, adds the bag's
bias sum and sends the pooled 64-element vector east in BF16. The block is one
flat level on ASAP7 with one clock of 943 ps (1.06 GHz), about 50,000 placed
cells and six register-file macros.

![Routed layout, 193.75 um x 88.29 um](runs/route.png)

The picture shows the routed block (run record Layout 3, metals M1 to M9 from
the final GDS): the index queue and the tag table on the west side, the four
pooling macros in two columns facing the lane channel in the middle, the
drain in the east band, and the M7 to M9 power mesh over the whole core.

## Status

The block is **signed off**: `signoff run signoff/ebp.toml` on the final
database and GDS of run Layout 3 (commit b54b660) ended `SIGNOFF PASS`, with
28 checks passed and six not applicable (no frozen table, no antenna rules in
the kit, no rebuilt views, no hardened sub-blocks, no listed faults, and the
record check, which that run wrote). `signoff/pending` is empty. The table
gives each target against the measured result. Sign-off figures are from that
run, and stage figures from the flow's own timer in the same run.

| Target | Specification | Measured | Source | Commit |
|---|---|---|---|---|
| Setup at SS, func, 943 ps | slack >= 0 with 5% OCV and 28 ps uncertainty | +9.6 ps (FF +199.4 ps) | sign-off, Layout 3 | b54b660 |
| Hold at FF, func | slack >= 0 with 8 ps uncertainty | +9.0 ps (SS +34.4 ps) | sign-off, Layout 3 | b54b660 |
| Shift mode, 10 ns | slack >= 0 | setup +4,501 ps, hold +9.0 ps | sign-off, Layout 3 | b54b660 |
| Setup margin per stage | each stage's loss within its margin | every stage within, synthesis +27.2 ps to sign-off +9.6 ps | `runs/stage_margins.rst` | b54b660 |
| Estimated against extracted delay | within 10% for 90% of the worst 500 paths | 500 of 500 with the flow's fitted layer RC on Layout 3 (first fit: 500 of 500 on DRT 1) | `make rc-fit` steps, Layout 3; `runs/rc_fit.rst` | b54b660, 398d769 |
| Static IR drop | at most 3% per rail | 1.16% (8.1 mV) at 69.5 mW of workload power | sign-off, Layout 3 | b54b660 |
| Routing | M2 to M7 for signals, no violation | 266 mm of wire, 175 um on M7, none above; 0 router and 0 DRC violations; LVS pass | sign-off, Layout 3 | b54b660 |
| Throughput | 64/LANES + 1 cycles a row | 17 cycles at LANES = 4 (goal `row_cycles_over_plan` = 0) | sign-off bench | b54b660 |
| Latency, last row beat in to first pooled beat out | at most 17 cycles | 4 cycles | sign-off bench | b54b660 |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs, also on both netlists; 99.66% and 99.14%; 90% and 95% | sign-off, Layout 3 | b54b660 |
| Placed cells | about 50,000 | 53,138 (without taps, end caps and fill); 50,250 synthesized | sign-off, Layout 3 | b54b660 |
| Starting utilization, outline | 54%, about 2.2:1 west to east | 54.0%, die 193.75 um x 88.29 um (2.19), frozen | floorplan check, Layout 3 | b54b660 |
| SLVT share | at most 32% of cells | 0% (the Vt list is LVT and RVT) | own check, Layout 3 | b54b660 |
| Clock tree | design targets of the specification, section 5.1 | 372 ps insertion, 65 ps skew at SS; 210 ps, 50 ps at FF | own clock report, Layout 3 | b54b660 |
| Scan | eight chains, shift through every chain | 8 chains of 1,115 and 1,116 flops, shift simulation passes | own check, Layout 3 | b54b660 |
| Four-state simulation | no control output unknown after reset | passes | own check | b54b660 |

The ECO stages on the routed database buffer the six handshake inputs that
sign-off found meeting logic with no buffer, and swap 15 cells from RVT to
LVT to win back the setup that the buffers cost (run record Layout 3,
section 4). Port buffering belongs in placement and should move there at the
next layout run.

## RTL freeze

The RTL is frozen at commit 2205abb, with the outline that 54% starting
utilization gives at that RTL: die 193.75 um x 88.29 um (17,106 um2), core
191.59 um x 86.13 um (16,502 um2), ratio 2.19 (runs Layout 2 and 3). The floorplan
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
RC fit with its path correlation, and the setup WNS of every stage against its margin.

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
| `make layout` | clock tree, global and detailed route, the ECO stages, fill, final database and GDS |
| `make views` | hand-off views in `build/ebp/final/views`: GDS, abstract LEF, Liberty for SS and FF, netlist, SPEF, SDC by mode |
| `make signoff` | every stage from a clean checkout to GDS, the views, `signoff run` and the own checks |
| `make checks`, `make stage-margins` | the own checks; `make rc-fit` also rewrites the fitted layer RC and its table |
| `make bench`, `make mutants` | `signoff run` of the bench, with mutants |
| `make early` | `signoff run --early` on the placed database |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.

# Mazaruni-EBP (`ebp`)

Mazaruni-EBP is the embedding-bag gather and pooling tile of a recommendation
inference accelerator. It takes index records from the sequencer, reads int8
embedding rows over two memory request and return port pairs, dequantizes
each row with its FP16 scale, sums the rows of a bag in FP32, adds the bag's
bias sum and sends the pooled 64-element vector east in BF16. The block is one
flat level on ASAP7 with one clock of 943 ps (1.06 GHz), about 50,000 placed
cells and six register-file macros.

![Routed layout, 193.75 um x 88.29 um](runs/route.png)

The picture shows the routed block of release 1.1 (run record Layout 5,
metals M1 to M9 from the final GDS): the index queue and the tag table on the
west side, the four pooling macros in two columns facing the lane channel in
the middle, the drain in the east band, and the M7 to M9 power mesh over the
whole core.

## Release 1.2: ECO 1, spread tables

Release 1.2 adds ECO 1, which lets a table spread its rows over both request
ports (bit 57 of the configuration record, design specification, section 10).
It is made as an ECO on the frozen database of release 1.1. The frozen RTL,
model, testbench and flow stages make the same database as before, so `make`
still rebuilds run Layout 5. The patches in `eco/` are applied to a copy in
`build/eco1/source`, `make eco1` resynthesizes that copy with the frozen
settings, runs the ECO 1 stage (`flow/eco/eco1.tcl`) on the final database
and then the Vt swaps on its extraction (`flow/eco/eco1_vt.tcl`), and
`signoff/ebp_eco1.toml` signs the result off with the same locked limits, a
`[frozen]` table and goals of its own.

Release 1.2 is commit 435a78c (tag `v1.2`), and the commit after it only
names it here. It was made by run ECO 1 (run record
ECO 1): a clean clone of commit 4307e17 with an empty build folder, `make
signoff THREADS=8 RECORD=1 ECO1_RECORD=1` and then `make release THREADS=8`.
The commits after 4307e17 change documents and run records only. The run
rebuilt the frozen database with every figure of run Layout 5, and
`signoff run signoff/ebp.toml` ended `SIGNOFF PASS`. It then built the ECO
database on it, and `signoff run signoff/ebp_eco1.toml` ended `SIGNOFF
PASS`. Every own check of both databases passed, and `make release` ended
`SIGNOFF PASS` for both configurations with nothing open. `signoff/pending`
is empty. The table gives the targets of the ECO database against run ECO 1.

| Target | Specification | Run ECO 1 | Source |
|---|---|---|---|
| Setup at SS, func | slack >= 0 | +15.9 ps (FF +200.2 ps) | sign-off |
| Setup lost by the ECO | at most 10 ps against the frozen sign-off (+14.5 ps) | none (1.4 ps gained) | `make eco1-stage-margins` |
| Hold, both modes | slack >= 0 | +2.4 ps at FF, +15.8 ps at SS | sign-off |
| Shift mode | slack >= 0 | setup +4,335 ps | sign-off |
| `cells_moved`, `cells_added`, `cells_removed` | 0, at most 300, 0 | 0, 90, 0 (4 frozen cells swapped Vt in place) | sign-off goals |
| `nets_rerouted` | at most 750 (2% of signal nets is 1,051) | 497 | sign-off goals |
| Frozen ports, pins, outline, placement, clock tree, M8 and M9 | unchanged, 16 new clock sinks excepted | pass | sign-off |
| Equivalence, RTL against netlist | proved | pass | sign-off |
| Bench, gate-level runs, coverage, mutants, faults | as release 1.1, with the spread run and the spread fault | 12 runs (15 items), 24 gate-level items, 99.66% and 99.16%, 90% and 95%, 11 faults | sign-off, `--release` |
| Routing, DRC, LVS, IR drop | as release 1.1 | pass; 268 mm of wire, 141 um on M7; 1.16% | sign-off |
| Scan | 8 chains, shift through every chain | 8 chains of 1,117 and 1,118, traced and shifted | own check |
| Clock tree | as release 1.1 | 375.6 ps insertion, 70.5 ps skew at SS; 212.9 ps, 53.7 ps at FF | own clock report |
| `scan_en` tree, four-state simulation, SLVT share, floorplan | as release 1.1 | pass | own checks |
| Hand-off views | as release 1.1, from the ECO database | pass | `make view-check` |

Hold at FF is +2.4 ps, on the scan link from `u_tag_tracker/allocated[37]`
into the spread flip-flop of descriptor 13. The items left open in release
1.1 (below) stand for release 1.2 as well. Run record ECO 1 (section 6)
traces the rise of the clock skew at SS from 63.2 ps in Layout 4 to 71.1 ps
in Layout 5 to the gated branch of accumulate lane 3.

## Release 1.1

Release 1.1 is commit 16f79a7 (tag `v1.1`), and the commit after it only
names it here. Its layout is run Layout 5, made from a fresh clone with an
empty build folder by `make layout` and then `make signoff RECORD=1` and
`make release`, with `THREADS=8`. The layout ran from commit 9bec4b0. Make
was stopped in the ECO stage and went on from there with the scripts of
commit 655f066, which is also the commit of the sign-off and the checks (run
record Layout 5, section 1). Later commits change documents and run records
only. `signoff run signoff/ebp.toml` on the final database and GDS ended
`SIGNOFF PASS`, and `signoff run signoff/ebp.toml --release` (`make
release`) on the same database ended `SIGNOFF PASS` with nothing open.
`signoff/pending` is empty. The table gives each target against the result
of run Layout 5.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, func, 943 ps | slack >= 0 with 5% OCV and 28 ps uncertainty | +14.5 ps (FF +200.2 ps) | sign-off |
| Hold at FF, func | slack >= 0 with 8 ps uncertainty | +9.9 ps (SS +34.1 ps) | sign-off |
| Shift mode, 10 ns, `scan_en` timed | slack >= 0 with the 5 ns port budget | setup +4,333 ps (from `scan_en`), hold +9.9 ps | sign-off |
| `scan_en` tree | designed tree; delay at most 600 ps at SS, 400 ps at FF | 4 levels, 138 buffers; 375.5 ps at SS, 291.8 ps at FF | `make scan-enable` |
| Setup margin per stage | each stage's loss within its margin | every stage within; placement +20.7 ps, global route +15.5 ps, detailed route +1.9 ps (flow timer), sign-off +14.5 ps | `runs/stage_margins.rst` |
| Estimated against extracted delay | within 10% for 90% of the worst 500 paths | 500 of 500 path delays (launch clock excluded) with the committed layer RC fit, largest +9.96%, every net routed again with the global-route stage's settings (run ECO 1, frozen database) | `make rc-fit`; `runs/rc_fit.rst` |
| Static IR drop | at most 3% per rail | 1.16% (8.1 mV) at 69.4 mW of workload power | sign-off |
| Routing | M2 to M7 for signals, no violation | 267 mm of wire, 99 um on M7, none above; 0 router and 0 DRC violations; LVS pass | sign-off |
| Throughput | 64/LANES + 1 cycles a row | 17 cycles at LANES = 4 (goal `row_cycles_over_plan` = 0) | sign-off bench |
| Latency, last row beat in to first pooled beat out | at most 17 cycles | 4 cycles | sign-off bench |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | 12 runs, also on both netlists; 99.66% and 99.14%; 90% and 95% | sign-off |
| Project faults | each fails its check | 12 of 12 (9 in every run, 3 at a release) | sign-off, `--release` |
| Placed cells | about 50,000 | 52,588 (without taps, end caps and fill); 50,250 synthesized | sign-off |
| Outline | die 17,000 to 17,110 um2, ratio 2.15 to 2.25; 54% starting utilization | 193.75 um x 88.29 um (17,106 um2, 2.19), 54.0% | sign-off goals, floorplan check |
| SLVT share | at most 32% of cells | 0% (the Vt list is LVT and RVT) | own check |
| Clock tree | design targets of the specification, section 5.1 | 374.5 ps insertion, 71.1 ps skew at SS; 212.1 ps, 52.2 ps at FF | own clock report |
| Scan | eight chains, order as listed, shift through every chain | 8 chains of 1,115 and 1,116 flops, traced and shifted | own check |
| Four-state simulation | no control output unknown after reset | passes | own check |
| Hand-off views | abstract and mode SDCs agree with the floorplan and sign-off; no model arc better than sign-off | pass; every port arc of both models at most 0.001 ps worse than sign-off and none better | `make view-check` |

Release 1.0 is commit 46e48a4 (tag `v1.0`, run Layout 4), and nothing in it
was changed.

## Closed and open

Closed in this release (run record Layout 5 gives the details):

- The timing models are fitted to the flat timing of the routed database and
  are nowhere better than sign-off. The view check compares every port arc
  and fails on the models of release 1.0 (1,650 arcs better than sign-off at
  SS, up to 33.6 ps).
- Mode `shift` leaves `scan_en` free, so sign-off times a change of it
  against the shift budget, together with the capture paths at `scan_clk`.
- The placement stage builds the `scan_en` tree by design (four buffer
  levels, 375.5 ps at SS) in place of the 19-buffer chain (2.7 ns) that
  repair made.
- The layer RC correlation judges each path's own delay, without the launch
  clock. Its sensitivity to one layer's resistance and capacitance is
  measured, and a resistance fault is kept beside the capacitance fault.
- The ECO stage keeps the routed wires when its repair changes nothing, and
  the final stage renames nets that share an instance's name, which the SPEF
  reader had dropped nodes of.

Open, and written down in run record Layout 5 (section 7) and the
integration notes:

- The timing models are exact with the drivers, loads and 5% derates of the
  mode SDCs, cover mode `func` only, and their two-arc outputs were read in
  OpenSTA only. A parent timing mode `shift` must time the block flat.
- The layer RC correlation does not judge the clock. Its sensitivity was
  measured on the stored guides of Layout 4, before the check routed every
  net again: it caught one layer's resistance only from four times (M3, M4)
  and capacitance from 1.75 to twice (M2 to M4), and no estimate below the
  extraction, down to a third. It was not measured again. The committed fit
  is from an earlier routed database (DRT 1).
- The placement stage still names each `scan_en` tree buffer and its net
  alike. The final stage renames the nets, but the flow's own timer in the
  route and ECO stages read those nets with nodes dropped (they are constant
  in mode `func`). The ECO summary gives placement estimates when repair
  changes nothing.
- The scan order check passes through inverters, so only the shift parity
  would catch an inverter added to a chain.
- Make decides by dates, so only a clean checkout is sure to rebuild
  everything.
- Figures that rest on the register files' typical-only view (their timing,
  power and the IR drop around them) are estimates.

## Hand-off views

`make views` writes the views from the final routed database into
`build/ebp/final/views`, each timing view in an OpenROAD session of its own,
and `make view-check` loads them as the parent would and compares them with
the sign-off run. The integration notes describe them for the parent's
designers.

| File | Content |
|---|---|
| `ebp.gds` | final layout, metals M1 to M9, register files as empty cells |
| `ebp.lef` | abstract: outline, signal pins on M4 and M6, supply pins on M9 |
| `ebp.v` | flat gate-level netlist with the scan chains |
| `ebp.spef` | parasitics extracted as sign-off extracts them, one set for every corner |
| `ebp_slow.lib`, `ebp_fast.lib` | timing models of mode `func` at SS and FF, written from the routed database and fitted to its flat timing, so that no port arc is better than sign-off |
| `ebp_func.sdc`, `ebp_shift.sdc` | stand-alone constraints of each mode at SS, port budgets as numbers |
| `ebp_func_fast.sdc`, `ebp_shift_fast.sdc` | the same at FF |

## Tools

The project needs the machine's EDA installation: Yosys with `read_slang`,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, `flock` (util-linux,
used by `make signoff`) and the installed `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/ebp.toml` signs the block off. The project's own scripts
cover only what that command does not measure: the scan chain order and shift
through every chain, a four-state simulation after reset, the SLVT share, the
floorplan and scan targets, clock insertion delay and skew, the `scan_en`
tree, the setup WNS of every stage against its margin, the layer RC
correlation and the hand-off views.

## Test command

```
make ci
```

It runs the reference model's self-test, the arithmetic unit tests, the
testbench with coverage and mutants (`signoff run --only
lock,design,bench,coverage,mutants`), the flow through placement (every stage
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the floorplan and scan check on the
placed database, and `signoff run --early` on it. It ends with a line
`ci: N passed, N failed`. `.ci/run` installs what it needs and calls it.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `ebp_pkg.sv` sets `LANES` |
| `tb/` | the top-level testbench and the register-file models |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | unit tests, own checks, faults planted by sign-off, vectors written by the model (`tests/cases/`) |
| `constraints/` | SDC by mode: `ebp_func.sdc`, `ebp_shift.sdc` (ps, fF) |
| `flow/` | platform set-up and its check, settings, the Tcl stages, the views, the own checks |
| `signoff/` | sign-off configuration with the project's faults, the specification's limits, open items (`pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run records, the run table and the layout pictures |

## Main targets

| Target | Result |
|---|---|
| `make synth` | ORFS synthesis into `build/ebp/results/1_2_yosys.v` |
| `make place` | floorplan, grid, scan swap and stitch, port buffers, placement: `3_place.odb` |
| `make layout` | clock tree, global and detailed route, the ECO stages, fill, final database and GDS |
| `make views`, `make view-check` | the hand-off views of the build that `HANDOFF` names (`eco1` by default, `ebp` for release 1.1), and their check against that build's sign-off run |
| `make signoff` | for the frozen database and the ECO's: the layout, then the frozen database's views, `signoff run` and own checks beside the build of the ECO database, then the ECO's; each step runs whatever the others gave (logs in `build/signoff/steps_*.log` and `build/signoff/eco1_build.log`) |
| `make release` | `signoff run --release` of both configurations side by side, with the slow faults |
| `make checks` | scan chain order and shift, `scan_en` tree, four-state simulation, SLVT share, layer RC correlation, stage margins |
| `make scan-enable` | levels, buffers and arrivals of the `scan_en` tree at SS and FF, against its delay limits |
| `make bench`, `make mutants` | `signoff run` of the bench, with coverage and mutants |
| `make eco1-bench`, `make eco1-mutants` | the same for ECO 1 (`signoff/ebp_eco1.toml`) on the patched copy in `build/eco1/source` |
| `make eco1-faults` | the design faults of `tests/faults` moved onto the patched copy, each checked to apply there |
| `make eco1-checks`, `make eco1-check-floorplan`, `make eco1-clock-report` | the own checks on the ECO database and the patched RTL |
| `make early` | `signoff run --early` on the placed database |
| `make records`, `make rc-fit-refresh` | copy the last run's tables into `runs/`; fit the layer RC again and put it into the flow |

`build/` holds every result and is not committed. `make signoff` writes only
under `build/`, and `RECORD=1` adds the renewal of `runs/signoff.csv` for a
commit of its own. Make decides what to rebuild by file dates, not by
content, so a stage is redone when one of its inputs is newer than its
result. Only a clean checkout with an empty `build/` is sure to rebuild
everything from the committed files, and the figures of release 1.1 come
from such a run.

=====================================
ECO 1: spread tables, release run
=====================================

1. Run
======

Run ECO 1 made release 1.2 in a clean clone of commit 4307e17 with an empty
build folder, on a machine of 15 cores, with ``make signoff THREADS=8
RECORD=1 ECO1_RECORD=1`` and then ``make release THREADS=8``. ``make
signoff`` rebuilt the frozen database of release 1.1 from the frozen RTL and
ran its views, sign-off run and own checks beside the build of the ECO
database, and then the ECO's views, sign-off run and own checks. Nothing was
stopped, moved or run again by hand in the clone. ``make signoff`` took
3 h 6 min and ``make release`` 23 min. The commits after 4307e17 change
documents and run records only.

Two clones came before it. The first, made at c34ccaa, was moved after
synthesis to the commit that takes the flow's settings from one table
(74a1554) and during global placement to the one that names the global-route
settings in the correlation record (581cc2d). It was stopped in detailed
route once the second had started, so that the run would follow one commit
from the start. The second, a clean clone of 5f88704, routed the frozen database
with the figures of section 2. On its routed database the layer RC
correlation check was found to route no net (section 5). The check was
mended in 4307e17, and that clone was stopped in the ECO 1 stage. The table
change of 74a1554 moves no command and no value of the flow, and the frozen
database of run ECO 1 repeats run Layout 5.

2. Frozen database
==================

The layout of the frozen database took 1 h 31 min, and its views, sign-off
run and own checks 41 min. The table gives each
stage's figures from the flow's own timer, setup at SS and hold at FF and SS
in mode ``func``, with extracted parasitics from detailed route on (``make
stage-table``). Every figure but the wall time is that of the stage table in
run record Layout 5.

================  ======  ======  =======  =======  ========  ===  =========  =====  =========
Stage             WNS SS  TNS SS  Hold FF  Hold SS  Overflow  DRC  Cell area  Util.  Wall time
================  ======  ======  =======  =======  ========  ===  =========  =====  =========
floorplan         +15.3   0.0     -16.4    +21.1    --        --   7273       54.0%  15 s
grid              +15.3   0.0     -16.4    +21.1    --        --   7359       54.5%  35 s
global placement  +4.8    0.0     -7.5     +7.4     --        --   7229       53.7%  4 min
placement         +20.7   0.0     -7.6     +30.3    --        --   7300       54.2%  1 min
clock tree        +14.6   0.0     +12.4    +36.2    --        --   7769       57.0%  4 min
global route      +15.5   0.0     +15.0    +37.5    0         --   7776       57.1%  3 min
detailed route    +1.9    0.0     +9.7     +34.1    --        0    7776       57.1%  67 min
ECO repair        +15.1   0.0     +11.1    +35.6    --        --   7776       57.1%  2 min
ECO Vt swaps      +11.7   0.0     +9.7     +34.1    --        --   7776       57.1%  4 min
final             +11.7   0.0     +9.7     +34.1    --        --   13737      93.2%  3 min
================  ======  ======  =======  =======  ========  ===  =========  =====  =========

The detailed router's violations fell from 16,380 to 2,176, 1,360, 31, 4, 4
and 0, as in Layout 5. ``signoff run signoff/ebp.toml --record`` ended
``SIGNOFF PASS ebp: 29 passed`` (frozen, antenna, rebuilt, levels and record
not applicable), and the 18 figures that it wrote into ``runs/signoff.csv``
were those of Layout 5 to the last digit, so its rows of ``ebp`` did not change (setup
+14.501 ps at SS, hold +9.922 ps at FF, 69.4392 mW, 52,588 placed cells).
Every own check of the frozen database passed: the view check, the scan
chain order and shift, the ``scan_en`` tree, the four-state simulation, the
SLVT share, the layer RC correlation, the stage margins, both floorplan
checks, the clock report (374.5 ps of insertion and 71.1 ps of skew at SS,
212.1 ps and 52.2 ps at FF) and the unit spread.

3. ECO 1 stage
==============

The ECO database took 59 min to build beside the frozen database's steps:
the resynthesis of the patched copy (97 s), the ECO 1 stage (54 min), the
choice of the Vt swaps on its extraction (65 s), the swaps (144 s) and the
GDS. The stage's log gives the change:

::

   eco_plan: 16 added registers, 1 replaced nets, 67 new cells, 24 anchors
   eco1: 83 cells added (16 registers), 0 removed, 0 nets removed
   eco1: 308 frozen cells on the paths through the new logic may take a low-Vt twin
   eco1: 2 frozen cells took a low-Vt twin
   eco1: 64580 fill cells taken out
   eco1: 144 nets routed again
   eco1: 64442 fill cells restored, 138 displaced, 109 new fill cells
   eco1: setup -1.6 ps, frozen 11.7 ps, loss 13.2 ps (margin 10.0 ps), before the Vt swaps of eco1_vt.tcl
   eco1_vt: 2 cells swapped to another Vt, 0 new and 2 frozen
   eco1_vt: setup 12.9 ps, frozen 11.7 ps, loss -1.2 ps (margin 10.0 ps)

The 16 spread flip-flops went two into each of the eight chains, and 7 delay buffers
went ahead of 5 scan inputs (the closest, ``stage2_valid``, at +5.1 ps of
hold on estimates after two). The detailed router's violations fell from
1,174 to 670, 657, 9, 1, 1 and 0. Before the swaps the flow's timer read
-1.6 ps on the extraction, 13.2 ps below the frozen database and over the
stage's 10 ps margin, as in trial H. The swaps on the extraction took the
head record's table-bit gate ``u_index_frontend/_1076_`` (OA21x2) and the
buffer ``u_request_steer/place2048`` (BUFx2) in the frozen port selection
from RVT to LVT, and the flow's timer read +12.9 ps. The two frozen cells
that swapped in the repair on estimates are the OR3 gates
``u_tag_tracker/_1099_`` and ``_1132_``. Every figure of the stage and of
the swaps is that of trial H.

The closest setup path through the new cells, on the extraction after the
swaps (``6_eco1_setup.rpt``), runs from the head record's read index through
the odd-row selection into the bag tracker's issue register:

::

    468.9  v u_index_frontend/head_read_index$_SDFF_PP0_/QN        head entry
    599.2  ^ u_index_frontend/_1073_/Y (OA21x2_ASAP7_75t_R)        head record, table field
    850.3  v u_request_steer/eco1_10268/Y (AO21x1_ASAP7_75t_L)     odd-row port selected
    911.8  v u_request_steer/eco1_u_port_select_4/Y (AO21x2)       head_port, on the frozen net
   1220.7  ^ u_request_steer/bag_issue_sample[7]$_DFFE_PP_/D       slack +18.1 ps

The closest hold path through the new cells at FF (``6_eco1_hold.rpt``) is
the scan link from the spread flip-flop of descriptor 14 into
``stage2_valid`` through its two delay buffers, at +2.7 ps in the flow's
timer.

4. Sign-off of ECO 1
====================

``signoff run signoff/ebp_eco1.toml --record`` on the ECO database and GDS
ended ``SIGNOFF PASS ebp_eco1: 30 passed`` (antenna, rebuilt, levels and
record not applicable). The frozen comparison against the final database of
the frozen flow passed, with the 16 spread flip-flops as the only new clock
sinks, and the goals passed. The table gives the figures of both sign-off
runs of run ECO 1 with the limits and goals.

============================  ====================  ====================  ======================
Figure                        Frozen database       ECO 1                 Limit or goal
============================  ====================  ====================  ======================
Setup slack, func, SS         +14.5 ps              +15.9 ps              0, at most 10 ps lost
Setup slack, func, FF         +200.2 ps             +200.2 ps             0
Hold slack, FF, both modes    +9.9 ps               +2.4 ps               0
Hold slack, SS, both modes    +34.1 ps              +15.8 ps              0
Setup slack, shift, SS        +4,333 ps             +4,335 ps             0
Timed endpoints               46,157                46,237
Clock latency, skew           349 ps, 67 ps         350 ps, 67 ps
Port skew                     38.1 ps               38.2 ps
Power, workload               69.44 mW              69.44 mW
Static IR drop                1.16%                 1.16%                 3%
Signal wire                   267 mm, 99 um on M7   268 mm, 141 um on M7  none above M7
Registers, placed cells       8,922, 52,588         8,938, 52,678
Cells moved, added, removed   --                    0, 90, 0              0, 300, 0
Cells resized                 --                    4                     --
Nets rerouted                 --                    497                   750
Lines, branches covered       99.66%, 99.14%        99.66%, 99.16%        90%, 90%
Mutants caught                90% and 95%           90% and 95%           85% and 70%
============================  ====================  ====================  ======================

Setup at SS gained 1.4 ps against the frozen database, so the ECO 1 margin
holds (``make eco1-stage-margins``). The four resized cells are the frozen
cells that swapped to LVT in place, two on estimates and two on the
extraction. Hold at FF fell to +2.4 ps on a scan link that the new
flip-flops made, from ``u_tag_tracker/allocated[37]`` into the spread
flip-flop of descriptor 13. The sign-off figures are those of trial H (run
record ECO 1 trials, section 6), and the frozen ones those of run Layout 5.

The own checks of the ECO database passed: the view check of the release
views written from it, the scan chain order and shift (8 chains of 1,117 and
1,118 flip-flops, 8,938 in all, each chain keeping the parity of release
1.1), the ``scan_en`` tree (4 levels, 138 buffers, 375.9 ps at SS and
292.1 ps at FF), the four-state simulation of the patched RTL, the SLVT
share, the floorplan check and the clock report (375.6 ps of insertion and
70.5 ps of skew at SS, 212.9 ps and 53.7 ps at FF). ``make
eco1-stage-margins`` read both sign-off reports:

::

   sign-off          +14.5         10.0          0.0             pass
   ECO sign-off      +15.9         --            --              --
   STAGE MARGINS PASS

The picture (``runs/eco1.png``, metals M1 to M6 from the GDS of the ECO
database, the power mesh hidden) marks the 90 new cells in red. Most lie in
one cluster in the west band, between the macro columns, where the request
steering is placed, and a few delay buffers and spread flip-flops sit beside
their scan neighbours.

``make release`` ran ``signoff run --release`` of both configurations side
by side on the same build. Both ended ``SIGNOFF PASS``, ``ebp`` with 30
checks passed and all 12 of its faults failing their checks, ``ebp_eco1``
with 31 passed and all 11 of its faults failing theirs (the spread fault
among them), and both record checks passed the figures in
``runs/signoff.csv``.

5. Layer RC correlation
=======================

The layer RC correlation check (``make rc-fit``) times the 500 worst setup
paths of the routed database on global-route estimates and again on its
extraction. Its estimate step called ``global_route`` on the routed database,
until commit 74a1554 with a layer adjustment of 0.25 on M2 to M7 that the
global-route stage had given up for 0.50 on M2, 0.35 on M3 and 0.15 on M4 to
M7, and from then on with the stage's own settings. On the routed database of
the clone at 5f88704 the router routed nothing:

::

   [INFO GRT-0019] Found 0 clock nets.
   [INFO GRT-0018] Total wirelength: 0 um
   [INFO GRT-0014] Routed nets: 0

The global router leaves every net that has wires. ``estimate_parasitics
-global_routing`` then took the guides that the global-route stage had
stored in the database, and warned of pins without a route (EST-0026, 1,000
times, the logger's limit). The 500 estimated paths were the same to the
byte with 0.25 and with the stage's settings, so neither had taken effect,
and the record of release 1.1 (500 of 500 within 10%, largest +9.98%) was
measured on those stored guides.

Since 4307e17 the estimate removes the wires and guides in its own session,
which writes no database, and routes every net again with the settings of
the global-route stage, read from the flow's settings. It fails unless the
router reports as many routed nets as had wires, and on any EST-0026, and it
fails on the placed database (``no routed net``). The table gives both
estimates on the routed database of the frozen flow, which was the same in
the clone of 5f88704 and in run ECO 1. The stored-guide figures, with the
faults planted by hand, were measured with the check of 5f88704 in that
clone, and the routed-again figures by run ECO 1 (``runs/rc_fit.rst``, and
the two faults of ``make release``).

============================  =========================  =========================
Figure                        Stored guides              Routed again
============================  =========================  =========================
Nets routed by the check      0                          52,488, overflow 0
Pins without a route          1,000 or more              none
Paths from registers, ports   233, 267                   270, 230
Path delays within 10%        500 of 500                 500 of 500
Mean, largest difference      +1.9%, +9.98%              +2.2%, +9.96%
M3 capacitance x3 (fault)     fails, 1.4% within 10%     fails, 1.4% within 10%
M3 resistance x5 (fault)      fails, 77.8% within 10%    fails, 55.4% within 10%
============================  =========================  =========================

The closest path to the tolerance is still that into
``u_tag_tracker/in_flight[59]`` (326.6 ps estimated against 297.0 ps
extracted). The sensitivity table of the design specification (section 9)
was measured on the stored guides of Layout 4 and was not measured again.

6. Clock skew of Layout 5
=========================

The clock reports of the two layouts give the register arrivals at SS by
stage. The spread rose at the clock tree stage and kept its difference
through routing. The mean and the latest arrival stayed where they were, and
the earliest arrival moved earlier by 5.4 ps at the tree and 9.0 ps routed.

==================  =====================  =====================
Stage, SS           Layout 4               Layout 5
==================  =====================  =====================
Clock tree          327.0 to 389.0 ps      321.6 to 390.8 ps
Global route        371.6 to 430.6 ps      360.3 to 432.6 ps
Detailed route      343.1 to 406.3 ps      334.1 to 405.2 ps
Spread, routed      63.2 ps                71.1 ps
==================  =====================  =====================

A listing of every register's clock arrival on the two final databases (with
the clock report's own measurement) places the earliest 267 registers of
Layout 5, all below the 343.1 ps minimum of Layout 4, behind the clock gate of
accumulate lane 3. On the path to ``g_lane[3].u_accumulate_lane``'s dequantizer
registers the lane's clock gate (``ICGx1``, at nearly the same place in both
layouts) took 30.6 ps in Layout 5 against 36.8 ps in Layout 4, and the first
buffer of the lane's gated tree 31.1 ps against 35.4 ps. The tree builder
placed that root buffer nearer the gate in Layout 5, so the gate drives less
wire, and the whole gated branch of lane 3 arrives about 9 ps earlier. The
latest registers (the drain's context registers, 405.2 ps) did not move. The
tree builder balances a gated branch against the free tree only coarsely, and
nothing in the flow holds the lane gates' branches to the register tree, so
the skew follows where each gate's first buffer lands. The spread is inside
the 80 ps target of the design specification (section 5.1).

Run ECO 1 rebuilt the same tree (71.1 ps at SS in the frozen database), and
the ECO database has 70.5 ps, with the 16 spread flip-flops on their
descriptors' gated clocks.

7. Not checked, and open
========================

- The sensitivity of the layer RC correlation to one layer's resistance and
  capacitance (design specification, section 9) was measured on the stored
  guides of Layout 4 and not on the routed-again estimate. The two release
  faults were planted on the new estimate and fail it.
- Hold at FF in the ECO database is +2.4 ps, on the scan link from
  ``u_tag_tracker/allocated[37]`` into the spread flip-flop of descriptor
  13, against +9.9 ps in the frozen database.
- The ECO 1 stage's summary reports the setup loss before the Vt swaps
  (13.2 ps, over its margin), and only the summary of the swaps and the
  sign-off runs judge the stage. The margin holds at sign-off.
- The items left open in run record Layout 5 (section 7) stand, except the
  trace of the clock skew, which is section 6 here.

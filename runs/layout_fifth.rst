=====================================================================
Layout 5: scan_en tree by design, views held to sign-off, release 1.1
=====================================================================

1. Run
======

Run Layout 5 took the frozen RTL (commit 2205abb) from synthesis to GDS in a
fresh clone with an empty build folder, with ``make layout THREADS=8`` and
then ``make signoff THREADS=8 RECORD=1`` and ``make release`` in the same
clone. It carries these changes against run Layout 4:

- The placement stage builds the ``scan_en`` tree by design before repair
  (design specification, section 6). Repair had strung the 9,013 loads on a
  chain of 19 buffers.
- Mode ``shift`` leaves ``scan_en`` free, so sign-off times a change of it
  (design specification, section 5.1).
- The Liberty views are fitted to the flat timing of the routed database,
  and the view check compares every port arc with sign-off (integration
  notes, section 1).
- The layer RC correlation judges each path's own delay, without the launch
  clock, and a second release fault scales a layer's resistance.
- ``make scan-enable`` reports the ``scan_en`` tree and holds its delay to
  the limits of the design specification (section 9).

The clone was made at commit 9bec4b0, the first commit with the tree. The
stages up to detailed route ran once with its scripts. Detailed route ended
at +1.9 ps, under the 2 ps trigger of the ECO stage, so the ECO repaired on
placement estimates (+15.1 ps), changed no cell, and then started to route
the whole block again from its guides. Its log also showed STA-1652 on every
``scan_en`` tree net. ``insert_buffer`` had named each tree buffer and its
output net alike (``scan_en_leaf3592``), and the SPEF reader took the net's
inner nodes for pins of that instance and dropped them:

::

   [WARNING STA-1652] .../5_2_route.spef line 156626, pin scan_en_leaf3592:365 not found.

The stage was stopped about five minutes in. Commit 655f066 keeps the
routed wires when repair touches no net, and renames in the final stage every
net that shares an instance's name (137 tree nets), before the database,
netlist and SPEF are written. The clone was moved to that commit, and make
redid the ECO stages and the final stage. The Vt-swap stage swapped one
inverter to LVT, which took the flow's setup WNS from +1.9 ps to +11.7 ps.
``make signoff`` and ``make release`` ran at commit 655f066 as well. The
later commits change documents and run records only. With them pulled into
the clone, ``make -n layout`` did nothing.

The table gives each stage's figures from the flow's own timer, setup at SS
and hold at FF and SS in mode ``func``, with extracted parasitics from
detailed route on (``make stage-table``).

================  ======  ======  =======  =======  ========  ===  =========  =====  =========
Stage             WNS SS  TNS SS  Hold FF  Hold SS  Overflow  DRC  Cell area  Util.  Wall time
================  ======  ======  =======  =======  ========  ===  =========  =====  =========
floorplan         +15.3   0.0     -16.4    +21.1    --        --   7273       54.0%  22 s
grid              +15.3   0.0     -16.4    +21.1    --        --   7359       54.5%  45 s
global placement  +4.8    0.0     -7.5     +7.4     --        --   7229       53.7%  6 min
placement         +20.7   0.0     -7.6     +30.3    --        --   7300       54.2%  2 min
clock tree        +14.6   0.0     +12.4    +36.2    --        --   7769       57.0%  6 min
global route      +15.5   0.0     +15.0    +37.5    0         --   7776       57.1%  3 min
detailed route    +1.9    0.0     +9.7     +34.1    --        0    7776       57.1%  88 min
ECO repair        +15.1   0.0     +11.1    +35.6    --        --   7776       57.1%  2 min
ECO Vt swaps      +11.7   0.0     +9.7     +34.1    --        --   7776       57.1%  3 min
final             +11.7   0.0     +9.7     +34.1    --        --   13737      93.2%  2 min
================  ======  ======  =======  =======  ========  ===  =========  =====  =========

Synthesis took 2 minutes and gave 50,250 cells, as in Layout 4, and the
floorplan, grid and global placement repeat Layout 4 exactly. Cell area
counts standard cells without the macros, and from the final stage on it
includes fill. Hold before the clock tree is measured with ideal clocks and
is not repaired there. The ECO repair row gives placement estimates, not the
extraction. Once repair had changed nothing, the stage copied the routed SPEF
as its own without reading it again, so its summary kept the estimates of
the repair (+15.1 ps). On the extraction it stood at +1.9 ps, as after
detailed route.

The whole layout took about two hours on eight threads, 88 minutes of it in
detailed routing (20.4 GB peak). The router's violations fell from 16,380
after the first pass to 2,176, 1,360, 31, 4, 4 and 0 (Layout 4: 15,944,
2,122, 1,522, 3, 3, 0).

2. The scan_en tree
===================

The placement stage halved the 9,013 ``scan_en`` loads into 128 leaves of 70
or 71, buffered each leaf with a ``BUFx12f`` and the eight groups and the
root with a ``BUFx16f``, and repair then added nothing to the tree. The
placed setup WNS stayed at +20.7 ps, as in Layout 4, because ``scan_en`` is
held low in mode ``func``. Global route ended with no overflow and the same
congestion within 0.3 points on every layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              247888        128389           51.79%             0 /  0 /  0
   M3              422729        177505           41.99%             0 /  0 /  0
   M4              445921        103329           23.17%             0 /  0 /  0
   M5              428365         30045            7.01%             0 /  0 /  0
   M6              316907         23448            7.40%             0 /  0 /  0
   M7              281798           198            0.07%             0 /  0 /  0

``make scan-enable`` reads the final database with its extraction and the
shift constraints, one corner a session. The table compares the tree of
Layout 4, which fails the check's limits of 600 ps and 400 ps, with that of
Layout 5. Arrivals count from the launching clock edge, with 5,000 ps of
input delay for the latest and 0 ps for the earliest.

=========================================  ============  ============  ============  ============
Figure                                     Layout 4, SS  Layout 5, SS  Layout 4, FF  Layout 5, FF
=========================================  ============  ============  ============  ============
Buffer levels to the loads                 1 to 19       4             1 to 19       4
Tree buffers                               134           138           134           138
Tree delay to the latest ``SE`` pin        2,681.7 ps    375.5 ps      2,023.4 ps    291.8 ps
Tree delay to the earliest ``SE`` pin      59.4 ps       233.1 ps      30.0 ps       143.5 ps
Latest arrival at an ``SE`` pin            8,086.3 ps    5,774.3 ps    7,249.3 ps    5,515.1 ps
Earliest arrival at an ``SE`` pin          403.7 ps      574.3 ps      225.4 ps      337.4 ps
Setup slack from ``scan_en``               +2,127.0 ps   +4,329.6 ps   +2,855.0 ps   +4,536.0 ps
Hold slack from ``scan_en``                +12.5 ps      +167.2 ps     +1.2 ps       +107.1 ps
=========================================  ============  ============  ============  ============

The tree buffers count the pin buffer (``BUFx16f`` after repair in Layout 4,
``BUFx4`` in Layout 5). The 85 clock gates and the six register-file enable
inverters are reached through the same four levels, 329.9 ps and 366.6 ps
late at SS. The figures are from the flow's extraction of the final
database. Sign-off's own, on its extraction, are in section 4.

3. Sign-off
===========

``make signoff THREADS=8 RECORD=1`` ran ``signoff run signoff/ebp.toml
--record`` on the final database and GDS. It ended SIGNOFF PASS, with 29
checks passed and five not applicable: the frozen table, the antenna rules
that the kit lacks, the rebuilt views, the hardened levels and the record,
which that run wrote. The lock passed with the reference copy beside the
clone, and the nine faults that are not kept for a release each failed their
check (643 s). The table gives the main figures, which are also in
``runs/signoff.csv``, against those of Layout 4.

=========================  ==========================  ==========================  ======================
Figure                     Layout 4                    Layout 5                    Limit or goal
=========================  ==========================  ==========================  ======================
Setup slack, func, SS      +8.7 ps                     +14.5 ps                    0
Setup slack, func, FF      +199.5 ps                   +200.2 ps                   0
Hold slack, func, FF       +9.9 ps                     +9.9 ps                     0
Hold slack, func, SS       +34.0 ps                    +34.1 ps                    0
Setup slack, shift, SS     +4,491 ps, ``scan_en``      +4,333 ps, ``scan_en`` to   0
                           held                        a clock gate
Hold slack, shift, FF      +9.9 ps, ``scan_en`` held   +9.9 ps                     0
Timed endpoints            37,138                      46,157
Clock latency, skew        350 ps, 60 ps               349 ps, 67 ps
Port skew, func            29.8 ps (780 registers)     26.8 ps (779 registers)     47 ps
Port skew, shift           none timed at ``scan_en``   38.1 ps (8,922 registers)   500 ps
Power, workload            69.4 mW (53.1 mW macros)    69.4 mW (53.1 mW macros)
Static IR drop             1.16% (8.1 mV)              1.16% (8.1 mV)              3%
Router, DRC violations     0, 0 (43,253 stock)         0, 0 (44,100 stock)         0
LVS                        pass                        pass
Signal wire                265 mm, 142 um on M7        267 mm, 99 um on M7         none above M7
Placed cells               52,660 (57.2%)              52,588 (57.1%)
Die                        193.75 um x 88.29 um        193.75 um x 88.29 um        17,000 to 17,110 um2
Lines, branches covered    99.66%, 99.14%              99.66%, 99.14%              90%, 90%
Mutants caught             90% and 95%                 90% and 95%                 85% and 70%
Faults caught              9 of 9 (2 more at release)  9 of 9 (3 more at release)  every one
Row cycles over plan       0                           0                           0
Latency                    4 cycles                    4 cycles                    17
=========================  ==========================  ==========================  ======================

Mode ``shift`` now times ``scan_en`` and the capture paths at ``scan_clk``,
which adds 9,019 timed endpoints. Its closest setup path runs from
``scan_en`` to the clock gate of the drain's bias adder, and its closest hold
path is the functional path that is also the closest at FF in mode ``func``.
Every register is on a port path in mode ``shift`` now, through ``scan_en``,
and the port skew figure that sign-off records (38.1 ps) is theirs, against
the 500 ps that the limits allow at the 10 ns period. On the flow's extraction detailed route had left a path from accumulate
lane 3 into the drain's bias adder at +1.9 ps, and the Vt-swap stage made one
inverter on it LVT. The closest setup path at SS then starts at
``pool_ready``, as in Layout 4, and ends at another bit of ``pool_data``
with 5.8 ps more slack than there:

::

   800.1  ^ input external delay
   821.4  ^ pool_ready (in)                         slew 47.4 ps, 5.8 fF
   865.8  ^ input3133/Y (BUFx3_ASAP7_75t_L)
   905.2  v u_drain/_10391_/Y (NOR2x1_ASAP7_75t_L)
   947.7  v u_drain/_10392_/Y (OR2x6_ASAP7_75t_L)
   985.8  v u_drain/place2210/Y (BUFx6f_ASAP7_75t_R)
  1044.1  v u_drain/place2207/Y (BUFx2_ASAP7_75t_R)
  1095.9  v u_drain/_11578_/Y (OR4x1_ASAP7_75t_L)
  1161.9  v u_drain/_11579_/Y (AO221x1_ASAP7_75t_L)
  1201.3  v u_drain/_11580_/Y (OA21x2_ASAP7_75t_L)
  1215.8    required at u_drain/pool_data[117]$_DFFE_PP_/D    slack +14.5 ps

The closest hold path at FF, in both modes, runs from the index front end's
head entry into the request steering's first stage with +9.9 ps. The routed
picture (``runs/route.png``, metals M1 to M9 from the final GDS) shows the
same floorplan as Layout 4.

``make release`` then ran ``signoff run signoff/ebp.toml --release`` on the
same database, with the renewed ``runs/signoff.csv`` and the reference copy
of the limits beside the clone. It ended SIGNOFF PASS with 30 checks passed
and four not applicable (the frozen table, the antenna rules, the rebuilt
views and the hardened levels), nothing open. The lock passed, the record
check found all 20 figures within their tolerance of ``runs/signoff.csv``, and
all 12 faults, including the three kept for a release, failed their checks
(713 s). This is the sign-off of release 1.1. The table gives each fault
with what caught it in that run.

=================================  ==========================================================
Fault (planted in a copy)          Caught by
=================================  ==========================================================
Tag released at the header         ``+test=tagreuse``: a request reuses tag 3 while its row
(DR-12)                            still owes 3 of 9 beats
One drain context, at 8 lanes      ``+test=single+rowswitch``: a vector leaves ahead of one
(DR-2)                             that completed first
Final row's own bias left out      ``+test=single+rowswitch``: element 9 expected 458a, got
(DR-1)                             4589
No clock gate opened in reset      ``+test=reset``: wrong request address after reset
(DR-5)
Macro enable not gated in shift    gate-level ``+test=reset`` from all ones: read and write
(DR-8)                             of one address in one cycle
Two flops of a chain swapped in    scan shift check: chain 2 position 17
the chain list
``pool_last`` left unreset         four-state simulation: ``pool_last`` unknown
Pooling macro moved by 5 um        floorplan check: macro origin
``idx_valid`` on the north edge    floorplan check: pins on the west edge
Clock-tree WNS 40 ps lower         stage margins: placement lost more than its margin
(release only)
M3 capacitance three times         layer RC correlation fails its 90%
(release only)
M3 resistance five times           layer RC correlation fails its 90%
(release only)
=================================  ==========================================================

4. Timing views held to sign-off
================================

``make views`` wrote each corner's model in three sessions (integration
notes, section 1), and ``make view-check`` compared every port arc of both
models with the flat timing, which it first held to the sign-off reports.
The table gives the result on the views of this run and on the release 1.0
models on the database of Layout 4, from which those were written.

=========================  =========  ==============  ==============  ====================  ====================
Arc                        Arcs each  Layout 5, SS    Layout 5, FF    Release 1.0, SS       Release 1.0, FF
=========================  =========  ==============  ==============  ====================  ====================
Input setup                438        0.001 ps worse  0.001 ps worse  up to 33.6 ps better  up to 24.3 ps better
Input hold                 438        0.001 ps worse  0.001 ps worse  up to 30.8 ps better  up to 10.4 ps better
Clock to output, latest    500        0.001 ps worse  0.001 ps worse  up to 18.7 ps better  up to 1.4 ps better
Clock to output, earliest  500        0.001 ps worse  0.001 ps worse  up to 7.0 ps better   up to 11.0 ps better
Arcs better than sign-off             none            none            1,650                 1,876
Check                                 pass            pass            fail                  fail
=========================  =========  ==============  ==============  ====================  ====================

The figure in each cell is the worst arc of that kind against sign-off. The
0.001 ps is the rounding of the offsets that the fit adds. The four mode SDCs, read alone,
gave sign-off's setup and hold WNS to 0.001 ps in both modes, and their port
slacks equalled sign-off's on every path that sign-off lists (231 to 233 a
session, within 0.001 ps). The release 1.0 failure, key lines:

::

   FAIL  input_setup   438 arcs, worst pessimism -18.335 ps (scan_in[1] fall), worst optimism  33.574 ps (ret0_data[55] rise)
   FAIL  no optimistic arc            1650 arcs better than sign-off by more than 0.01 ps
         model against sign-off       SS worst pessimism 4.964 ps, worst optimism 33.574 ps
   FAIL  no optimistic arc            1876 arcs better than sign-off by more than 0.01 ps
         model against sign-off       FF worst pessimism -0.797 ps, worst optimism 24.292 ps
   VIEW CHECK FAIL

5. Layer RC correlation
=======================

``make rc-fit`` judged each path's own delay on the routed database of this
run, with the committed fit (from DRT 1) that the flow read. All 500 path
delays were within 10% (``runs/rc_fit.rst``, generated), so the fit was not
renewed.

==========================  =====  ===========  =================  ==================
Quantity                    Paths  Within 10 %  Mean difference    Largest difference
==========================  =====  ===========  =================  ==================
Path delay (judged)         500    100.0 %      +1.9 %             +10.0 %
Launch clock, registers     233    100.0 %      +27.5 ps (+7.3 %)  +30.3 ps
Launch clock, input ports   267    100.0 %      +21.9 ps (+2.5 %)  +21.9 ps
Data arrival (information)  500    100.0 %      +2.9 %             +5.2 %
==========================  =====  ===========  =================  ==================

The largest difference, +9.98% on a tag tracker in-flight flag (326.7 ps
estimated, 297.0 ps extracted), lies just inside the 10%. On Layout 4 the same
check gave 100.0% with a largest difference of +6.8%. The sensitivity of the
check was measured on Layout 4 by scaling one layer's resistance or
capacitance in the estimate (design specification, section 9). Capacitance
is caught from 1.75 times on M2 and twice on M3 and M4, and resistance from
four times on M3 and M4 and ten times on M2. A threefold M3 resistance, the
error that the data-arrival figure missed, gives 92.4% and is still not
caught. The release faults therefore scale M3 capacitance three times and M3
resistance five times (70.8% on Layout 4).

6. Own checks
=============

``make signoff`` then ran every own check on the same database, and all
passed:

- the view check of section 4;
- the scan shift check, which traced all eight chains in the netlist flop by
  flop as listed and shifted a pattern through each (chains of 1,115 and
  1,116 flops);
- the ``scan_en`` tree report of section 2, within 600 ps at SS and 400 ps at
  FF;
- the four-state simulation;
- the SLVT share, 0% of 52,588 cells;
- the layer RC correlation of section 5;
- the stage margins, every loss inside its margin (global route to detailed
  route lost 13.6 ps of its 15 ps, record Setup WNS per stage);
- the floorplan check on the placed and on the final database;
- the clock report with the final SPEF: 374.5 ps of insertion and 71.1 ps of
  skew at SS, 212.1 ps and 52.2 ps at FF, and the register files 9.7 ps and
  9.1 ps ahead of the registers, against the limits of 450 ps, 80 ps, 60 ps
  and 20 ps (design specification, section 5.1).

The new and changed checks were each run once on a bad input, on the
database of Layout 4 in scratch copies outside the checkout:

==================================  ==========================================================
Bad input                           Result
==================================  ==========================================================
Release 1.0 timing models           view check fails, 1,650 arcs better than sign-off at SS
                                    and 1,876 at FF
``scan_en`` chain of Layout 4       ``make scan-enable`` fails, 2,681.7 ps at SS over 600 ps
                                    and 2,023.4 ps at FF over 400 ps
M3 capacitance three times          layer RC correlation fails, 0.4% of path delays within 10%
M3 resistance five times            layer RC correlation fails, 70.8% within 10%
One path line corrupted             layer RC correlation fails on the unparsed line
499 paths                           layer RC correlation fails, 500 wanted
Timing model with one setup arc     view check fails (``VIEWS FAIL``)
removed
Port table missing, or with a line  view check fails (``VIEWS FAIL``)
that cannot be parsed
==================================  ==========================================================

The bag tracker's paths (design review finding DR-17) kept +95.9 ps after
placement and +36.2 ps on the final database, against block WNS of +20.7 ps
and +11.7 ps.

7. Not checked, and open
========================

- The models are exact only with the driving cell and the 5 fF port loads of
  the mode SDCs and with the 5% cell derates applied at the top. Setup and
  hold constraints are scalar, and the clock-to-output offset is the same at
  every load. The two-arc form of the outputs was read in OpenSTA only.
- The models cover mode ``func``. A parent timing mode ``shift`` must time the
  block flat.
- The layer RC correlation does not judge the clock. An error that moves only
  the clock tree (M4 capacitance 1.5 times moved the launch clock by 87 ps on
  Layout 4) passes, and no estimate below the extraction, down to a third,
  fails.
- The ECO stage's summary gives placement estimates when repair changes
  nothing (section 1). The record of this run says so, and the script was
  not changed after the run, so that the layout inputs stay those of the run.
- The ``scan_en`` tree nets are renamed in the final stage. The names that
  ``insert_buffer`` gives at placement still coincide with the buffers'
  names, so the flow's own timer in the route and ECO stages read the tree
  nets' parasitics with their inner nodes dropped. ``scan_en`` is held low in
  those sessions, and only the coupling of neighbouring nets to the tree nets
  was affected. Placement should name the nets apart at the next layout run.
- The clock skew at SS rose from 63.2 ps to 71.1 ps against the limit of
  80 ps, with the same tree settings. The cause was not traced.


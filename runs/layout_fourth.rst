===================================================================
Layout 4: port buffers at placement, repair margins, clean sign-off
===================================================================

1. Run
======

Run Layout 4 took the frozen RTL (commit 2205abb) from synthesis to GDS in a
fresh clone with an empty build folder, with ``make layout THREADS=8`` and
then ``make signoff THREADS=8 RECORD=1`` in the same clone. It carries these
changes against run Layout 3:

- Every input but the clock and every output gets a ``BUFx2`` at its pin in
  the placement stage, before repair, and ``scan_en`` a ``BUFx4``. Setup
  repair runs without buffer removal from then on, so that they stay.
- Repair at placement, after the tree and at global route keeps the setup
  margin that the design specification (section 8.8) writes for that stage:
  20, 15 and 15 ps. Layout 3 repaired at placement with no margin and with
  5 ps after the tree and at global route.
- The die, the core, the band edges and the macro origins are fixed numbers
  in the flow settings, and the floorplan check holds the design to them.
- ``make signoff`` writes only under ``build/`` unless ``RECORD=1`` is given,
  and the layer RC correlation uses the committed fit that the flow read.

The layout stopped four times on script faults. Each was fixed in a commit,
and make started again in the same clone, redoing every stage whose inputs
the fix had changed:

- Global placement stopped on a missing bracket in the scan stitching
  (commit 6e52c84). The scan script is an input of the floorplan too, so the
  run started again from the floorplan.
- Placement stopped because its port buffers, then marked dont-touch, had no
  supply connection, since ``global_connect`` passes over such cells (commit
  325bb26).
- The clock tree stage stopped because the scan re-stitch could not move the
  input of a dont-touch ``scan_out`` buffer (ODB-0370, commit 9d5702d, again
  from the floorplan).
- The clock tree stage stopped again because hold repair could not buffer in
  front of a dont-touch ``scan_in`` port buffer (RSZ-3009). Commit 7506ae2
  dropped the marking, and setup repair keeps the port buffers by skipping
  buffer removal instead.

Every stage from placement on ran once with the scripts of commit 7506ae2,
and the stages before it with the same scripts from commit 9d5702d on. The
sign-off and the own checks ran with the checks of commit ab24cb5, which
changed no input of the layout (``make -n layout`` did nothing). The table
gives each stage's figures from the flow's own timer, setup at SS and hold
at FF and SS in mode ``func``, with extracted parasitics from detailed route
on (``make stage-table``).

================  ======  ======  =======  =======  ========  ===  =========  =====  =========
Stage             WNS SS  TNS SS  Hold FF  Hold SS  Overflow  DRC  Cell area  Util.  Wall time
================  ======  ======  =======  =======  ========  ===  =========  =====  =========
floorplan         +15.3   0.0     -16.4    +21.1    --        --   7273       54.0%  19 s
grid              +15.3   0.0     -16.4    +21.1    --        --   7359       54.5%  44 s
global placement  +4.8    0.0     -7.5     +7.4     --        --   7229       53.7%  6 min
placement         +20.7   0.0     -7.6     +30.0    --        --   7322       54.3%  2 min
clock tree        +14.3   0.0     +14.0    +35.1    --        --   7794       57.2%  5 min
global route      +14.2   0.0     +15.0    +35.5    0         --   7805       57.2%  6 min
detailed route    +3.6    0.0     +9.8     +34.0    --        0    7805       57.2%  90 min
ECO repair        +3.6    0.0     +9.8     +34.0    --        --   7805       57.2%  2 min
ECO Vt swaps      +3.6    0.0     +9.8     +34.0    --        --   7805       57.2%  5 min
final             +3.6    0.0     +9.8     +34.0    --        --   13737      93.2%  3 min
================  ======  ======  =======  =======  ========  ===  =========  =====  =========

Synthesis took 2 minutes and gave 50,250 cells, as in Layout 3. Cell area
counts standard cells without the macros, and from the final stage on it
includes fill. Hold before the clock tree is measured with ideal clocks and is
not repaired there. The whole layout took about two hours on eight threads,
90 minutes of it in detailed routing (21.1 GB peak).

2. Placement and global route
=============================

The changes were judged at placement and global route before detailed
routing went on. The placement stage inserted 219 input and 250 output
buffers with ``buffer_ports`` and one on ``scan_en``, and moved the 476
buffers on port nets, six of which synthesis had already put there, to
their pins. Repair with the 20 ps margin found 47 endpoints under it and
reached +20.7 ps at SS with 39 RVT-to-LVT swaps. The placement
picture (``runs/place.png``) shows the port buffers along both edges and the
bands as in Layout 3.

After the tree, before repair, setup read -132.3 ps with propagated clocks
and the re-stitched chains, and repair with the 15 ps margin brought it to
+14.3 ps with 178 resized cells, 14 buffers and 11 clones, and hold repair
added 556 buffers. Global route found -18.9 ps on its estimates before repair and
+14.2 ps after it, with 93 more hold buffers, and ended with no overflow.
Its final congestion table:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              247868        128072           51.67%             0 /  0 /  0
   M3              422729        176994           41.87%             0 /  0 /  0
   M4              445921        102832           23.06%             0 /  0 /  0
   M5              428365         29638            6.92%             0 /  0 /  0
   M6              316907         22121            6.98%             0 /  0 /  0
   M7              281798           297            0.11%             0 /  0 /  0

The closest path at global route is internal, from the pooling buffer's
phase register into the first adder stage of accumulate lane 2 (+14.2 ps).
The ``pool_ready`` path, the closest of Layout 3 at sign-off, now meets
+14.9 ps behind its port buffer.

================  ============  ============  ============  ============
Figure            Layout 3      Layout 4      Layout 3      Layout 4
                  placement     placement     global route  global route
================  ============  ============  ============  ============
Setup WNS, SS     +6.8 ps       +20.7 ps      +5.2 ps       +14.2 ps
Hold WNS, FF      -8.0 ps       -7.6 ps       +10.9 ps      +15.0 ps
Instances         52,214        52,051        56,102        55,637
Utilization       54.8%         54.3%         57.8%         57.2%
Overflow          --            --            0             0
================  ============  ============  ============  ============

Hold before the tree is measured with ideal clocks and is not repaired there.
Both runs give the same global-route congestion within 0.4 points on every
layer, so the port buffers and the harder repair did not crowd the routing.

3. Detailed route and ECO
=========================

The detailed router converged in 90 minutes on eight threads. Its violations
fell from 15,944 after the first pass to 2,122, 1,522 and then 3, 3 and 0.
With the OpenRCX extraction of the routed database the flow's timer read
+3.6 ps at SS and +9.8 ps at FF, a loss of 10.6 ps from global route, inside
its 15 ps margin.

The ECO stage on the routed database found nothing to do. Its record says so:
no input without a port buffer, setup +3.6 ps and hold +9.8 ps against its
triggers of 2 and 4 ps, and no slew or capacitance violation, so nothing was
repaired or rerouted (``repaired 0``, ``port_buffers 0``). The Vt-swap stage
found setup above its 3 ps trigger and swapped no cell. In Layout 3 the two
ECO stages took 56 minutes, added 13 cells and swapped 15.

4. Sign-off
===========

``make signoff THREADS=8 RECORD=1`` ran ``signoff run signoff/ebp.toml
--record`` on the final database and GDS. It ended SIGNOFF PASS, with 28
checks passed and six not applicable: the lock (the clone had no reference
copy beside it, and a separate ``signoff run --only lock`` in the same clone
with one passed), the frozen table, the antenna rules that the kit lacks, the
rebuilt views, the hardened levels and the record, which that run wrote. The
nine faults of the configuration that are not kept for a release each failed
their check (794 s). The table gives the main figures, which are also in
``runs/signoff.csv``, against those of Layout 3.

=========================  ==========================  ==========================  ======================
Figure                     Layout 3                    Layout 4                    Limit or goal
=========================  ==========================  ==========================  ======================
Setup slack, func, SS      +9.6 ps                     +8.7 ps                     0
Setup slack, func, FF      +199.4 ps                   +199.5 ps                   0
Hold slack, func, FF       +9.0 ps                     +9.9 ps                     0
Hold slack, func, SS       +34.4 ps                    +34.0 ps                    0
Setup slack, shift, SS     +4,501 ps                   +4,491 ps                   0
Clock latency, skew        347 ps, 62 ps               350 ps, 60 ps
Port skew                  29.3 ps                     29.8 ps                     47 ps
Power, workload            69.5 mW (53.1 mW macros)    69.4 mW (53.1 mW macros)
Static IR drop             1.16% (8.1 mV)              1.16% (8.1 mV)              3%
Router, DRC violations     0, 0 (44,146 stock)         0, 0 (43,253 stock)         0
LVS                        pass                        pass
Signal wire                266 mm, 175 um on M7        265 mm, 142 um on M7        none above M7
Placed cells               53,138 (57.8%)              52,660 (57.2%)
Die                        193.752 um x 88.29 um       193.75 um x 88.29 um        17,000 to 17,110 um2
Lines, branches covered    99.66%, 99.14%              99.66%, 99.14%              90%, 90%
Mutants caught             90% and 95%                 90% and 95%                 85% and 70%
Faults caught              none listed                 9 of 9 (2 more at release)  every one
Row cycles over plan       0                           0                           0
Latency                    4 cycles                    4 cycles                    17
=========================  ==========================  ==========================  ======================

The ten closest setup endpoints at SS, from OpenSTA on the hand-off views,
which give sign-off's worst slack to the 0.001 ps:

::

   Endpoint                                              Required  Actual   Slack (ps)
   u_drain/pool_data[30]$_DFFE_PP_/D                     1221.1    1212.4    8.7
   u_drain/fifo_count[2]$_SDFF_PP0_/D                    1208.0    1198.8    9.1
   u_drain/pool_data[55]$_DFFE_PP_/D                     1219.0    1209.1    9.9
   u_request_steer/stage1_base[34]$_DFF_P_/D             1263.5    1251.7   11.8
   u_request_steer/stage1_base[32]$_DFF_P_/D             1268.2    1256.4   11.8
   u_drain/pool_data[57]$_DFFE_PP_/D                     1218.9    1207.0   11.9
   u_drain/pool_data[72]$_DFFE_PP_/D                     1217.4    1205.1   12.2
   u_drain/fifo_count[3]$_SDFF_PP0_/D                    1206.7    1194.2   12.5
   u_drain/pool_data[116]$_DFFE_PP_/D                    1220.3    1207.4   12.9
   u_request_steer/stage1_base[29]$_DFF_P_/D             1268.1    1255.1   13.1

The closest starts at ``pool_ready``, now behind its port buffer, which
repair sized up to ``BUFx3``. The slew at the pin fell from 116.5 ps in
Layout 3 to 47.4 ps. The worst slack is 0.9 ps below that of Layout 3, whose
closest path (from ``req0_ready``) met +9.6 ps with its port buffer from the
ECO and 15 Vt swaps:

::

   798.2  ^ input external delay
   819.5  ^ pool_ready (in)                         slew 47.4 ps, 5.8 fF
   863.0  ^ input3133/Y (BUFx3_ASAP7_75t_L)
   898.5  v u_drain/_10391_/Y (NOR2x1_ASAP7_75t_L)
   950.9  v u_drain/_10392_/Y (OR2x2_ASAP7_75t_L)
  1010.9  v u_drain/place2205/Y (BUFx6f_ASAP7_75t_R)
  1084.2  v u_drain/place2204/Y (BUFx6f_ASAP7_75t_L)
  1127.4  v u_drain/_15421_/Y (OR4x1_ASAP7_75t_L)
  1181.6  v u_drain/_15422_/Y (AO221x1_ASAP7_75t_L)
  1212.4  v u_drain/_15423_/Y (OA21x2_ASAP7_75t_L)
  1221.1    required at u_drain/pool_data[30]$_DFFE_PP_/D    slack +8.7 ps

The closest hold path at FF runs inside the address pipeline:

::

   184.9  ^ u_request_steer/stage2_sum[31]$_DFF_P_/CLK
   229.4  ^ u_request_steer/stage2_sum[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   239.0  v u_request_steer/_06004_/Y (INVx1_ASAP7_75t_R)
   239.1  v u_request_steer/stage3_high_sum[12]$_DFF_P_/D
   229.2    required (clock 231.8, uncertainty 8.0, CRPR -15.3, hold 4.7)    slack +9.9 ps

The routed picture (``runs/route.png``, metals M1 to M9 from the final GDS)
shows the same floorplan as Layout 3.

``make release`` then ran ``signoff run signoff/ebp.toml --release`` on the
same database, with the renewed ``runs/signoff.csv`` and a reference copy of
the limits beside the clone. It ended SIGNOFF PASS with 30 checks passed and
four not applicable (the frozen table, the antenna rules, the rebuilt views
and the hardened levels), nothing open. The lock passed, the record check
found all 20 figures within their tolerance of ``runs/signoff.csv``, and all
11 faults, including the two kept for a release, failed their checks
(805 s). This is the sign-off of release 1.0. The table gives each fault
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
=================================  ==========================================================

5. Own checks
=============

``make signoff`` then ran every own check on the same database, and all
passed:

- the view check (section 1 of the integration notes) on the hand-off views;
- the scan shift check, which traced all eight chains in the netlist flop by
  flop as listed and shifted a pattern through each;
- the four-state simulation;
- the SLVT share, 0% of 52,660 cells;
- the layer RC correlation, in which the committed fit that the flow read
  estimated all 500 of the worst setup paths within 10% of the extraction
  (largest +6.7%, record Layer RC fit and path correlation);
- the stage margins, every loss inside its margin (record Setup WNS per
  stage);
- the floorplan check on the placed and on the final database;
- the clock report, rerun with the final SPEF (section 7): 374.9 ps of
  insertion and 63.2 ps of skew at SS, 212.3 ps and 52.5 ps at FF, and the
  register files 8.1 ps and 7.3 ps ahead of the registers, against the
  limits of 450 ps, 80 ps, 60 ps and 20 ps (design specification,
  section 5.1).

The unit spread (``make unit-spread``) placed the bag tracker for design
review finding DR-17. The table gives the placement of each unit's cells and
the worst setup slack into and out of its flip-flops with the flow's timer,
after placement and on the extracted routed database. The bag tracker's
paths stay far from the closest ones at both stages, so no placement guide
is set for it. The band report of the placement stage puts 114.5 um2 of it in
the west band, 902.8 um2 in the middle band and 27.6 um2 in the east band.

===============================  ======  ===========  ===========  ============  ============
Unit                             Cells   x range      x mean, sd   Slack, place  Slack, final
===============================  ======  ===========  ===========  ============  ============
Accumulate lanes (worst of 4)    3,141   29 to 154    107, 41      +23.4 ps      +24.4 ps
Bag tracker                      7,055   29 to 135    84, 26       +95.9 ps      +35.8 ps
Drain                            17,755  68 to 192    158, 20      +31.2 ps      +3.6 ps
Index front end                  1,134   1 to 47      25, 15       +41.2 ps      +10.7 ps
Pooling buffer                   938     25 to 149    85, 20       +23.4 ps      +24.4 ps
Request steering                 5,833   1 to 67      27, 16       +39.2 ps      +10.7 ps
Return arbiter                   1,766   1 to 55      9, 7         +43.7 ps      +20.6 ps
Tag tracker                      1,037   9 to 56      26, 11       +20.7 ps      +13.6 ps
===============================  ======  ===========  ===========  ============  ============

Cells and ranges are from the placed database, in um. The slack columns give
the lower of the slacks into and out of the unit's flip-flops. The first
report of the final database also listed the clock-tree buffers that carry a
unit's name as units of their own. The script now counts them at the top
level, and its rerun on the same database (commit ac6de20) gave the same
figures for every unit.

6. Findings from Layout 3
=========================

The table closes each finding that the reading of Layout 3 raised.

=================================  ==========================================================
Finding                            Closed by
=================================  ==========================================================
Port buffers after routing         The placement stage buffers every input but the clock and
                                   every output at its pin before repair (476 buffers). The
                                   ECO stage repaired nothing, and its summary says so.
No setup margin at placement       Repair keeps 20 ps at placement and 15 ps after the tree
                                   and at global route, the margins of the design
                                   specification (section 8.8). Every loss of this run stays
                                   inside its margin, and the ECO had nothing to win back.
Outline derived at every           The die, core, band edges and macro origins are fixed
synthesis                          numbers in the flow settings. The floorplan stage reports
                                   54.0% starting utilization on this netlist, and the
                                   floorplan check compares die, core and macro origins.
``make signoff`` rewrote           The own checks write under ``build/`` only. The layer RC
committed files                    correlation estimates with the committed fit, and
                                   ``make records``, ``make rc-fit-refresh`` and
                                   ``RECORD=1`` are the only steps that write into the
                                   repository. The clone's ``git status`` after this run
                                   showed only ``runs/signoff.csv``, which ``RECORD=1``
                                   renewed.
DR-17, bag tracker placement       Measured in this run (section 5): no placement guide is
                                   needed. The design review closes the row.
Scan check trusted the list        The scan shift check traces every chain in the netlist
                                   from ``scan_in`` to ``scan_out`` and compares it with the
                                   list flop by flop. It failed on a list with two flops of
                                   chain 2 swapped, and that is now a sign-off fault.
Dates decide rebuilds              Make still decides by dates. The README says that only a
                                   clean checkout is sure to rebuild, and this run started
                                   from a fresh clone with an empty build folder.
=================================  ==========================================================

7. Not checked, and open
========================

The following were not checked, or were found and left:

- The lock check was not applicable in the ``make signoff`` run, because the
  clone had no reference copy of the limits beside it. ``signoff run --only
  lock`` in the same clone with one passed, and the release run compared it.
- The timing models are up to 30 ps optimistic at the block's ports against
  sign-off, because ``write_timing_model`` leaves out the OCV derates and
  writes ideal clock edges (integration notes, section 1). In mode ``shift``
  the kit's clock-gate Liberty leaves gated registers untimed in OpenSTA, so
  the views are timed with copies that drop that condition, as sign-off does.
- Neither mode times a change of ``scan_en``, which both hold constant. Timed
  on its own, it needs 2.9 ns before a clock edge at SS (integration notes,
  section 6).
- The layer RC correlation judges data arrival including the launch clock.
  A fault that scaled one layer's resistance three times was not caught by
  it, so the sign-off fault scales M3's capacitance instead. The committed
  fit is still the one made on DRT 1 (commit 398d769). A fresh fit of this
  database was written under ``build/`` for comparison and not put into the
  flow.
- The scan order check passes through any cell with one input and one
  output, so an inverter added to a chain passes it, and only the shift
  simulation's parity would show it.
- One drain context is harmless at 4 lanes, so its sign-off fault is planted
  at 8 lanes. The fault that leaves a macro enable ungated in shift shows
  only in a netlist, and only the gate-level reset run from an all-ones start
  catches it.
- The clock report of this run's ``make signoff`` read no parasitics of the
  routed database and gave global-route estimates. The target now passes the
  final SPEF, and the figures above come from that rerun.
- Make decides by dates. Only a clean checkout is sure to rebuild.

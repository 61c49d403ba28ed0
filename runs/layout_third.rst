=============================================================
Layout 3: the frozen RTL to GDS, and the first whole sign-off
=============================================================

1. Run
======

Run Layout 3 took the frozen RTL (commit 2205abb) from synthesis to GDS with
the scripts of commit dcaeac5 (``make layout THREADS=8`` into its own build
folder), which carry the denser power grid of run record Grid 1. The final
stage stopped twice on script faults and was run again from the routed
database each time. The first stop was the router's check after fill, which
grew to 49 GB and was killed (commit e48ee14 takes it out, and sign-off's
routing check judges the wires with the fill). The second was a report command
that takes its file with ``-file`` (commit 93e951a). No stage before
the final one was repeated. The table gives each stage's figures, setup at SS
and hold at FF in mode ``func`` from the flow's own timer, with extracted
parasitics from detailed route on.

================  ===========  ==========  ===========  ==========  ===========
Stage             Setup WNS    Hold WNS    Instances    Util.       Wall time
================  ===========  ==========  ===========  ==========  ===========
Synthesis         +27.2 ps     --          50,250       --          2 min
Floorplan         +15.3 ps     --          50,250       54.0%       20 s
Placement         +6.8 ps      --          52,214       54.8%       10 min
Clock tree        +5.1 ps      +13.8 ps    56,033       57.8%       6 min
Global route      +5.2 ps      +10.9 ps    56,102       57.8%       4 min
Detailed route    +2.4 ps      +9.4 ps     56,102       57.8%       86 min
ECO               +3.1 ps      +8.9 ps     56,115       57.8%       56 min
Sign-off          +9.6 ps      +9.0 ps     53,138       57.8%       9 min
================  ===========  ==========  ===========  ==========  ===========

Synthesis is timed with ideal clocks and no wires, the floorplan adds the
``SDFH`` scan flip-flops, and hold is not repaired before the clock tree.
Sign-off counts placed cells without taps, end caps and fill. The losses stay
inside the margins of the design specification (section 8.8), as the record
Setup WNS per stage shows.

2. Routing
==========

Global routing held M2 and M3 back (adjustments of 0.50 and 0.35, 0.15 above)
and ended with no overflow. Its final congestion table:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              247942        128356           51.77%             0 /  0 /  0
   M3              422729        176086           41.65%             0 /  0 /  0
   M4              445921        104599           23.46%             0 /  0 /  0
   M5              428518         30095            7.02%             0 /  0 /  0
   M6              316907         21893            6.91%             0 /  0 /  0
   M7              281798           366            0.13%             0 /  0 /  0

The detailed router converged in 86 minutes on eight threads (21.4 GB peak),
against 135 minutes for DRT 1 with a flat 0.25. Its violations fell from
15,633 after the first pass to 2,072, 1,417, 35, 3, 3 and 0. Sign-off measured
266 mm of signal wire, 107 mm of it on M3 and 177 um on M7, with no wire above
M7 and no router violation.

The closest setup path after extraction starts at ``pool_ready``, whose
budget puts its arrival 425 ps after the mean register clock arrival, and ends
at the pooled-output register:

::

   804.18 ^ input external delay
   860.85 ^ pool_ready (in)                          slew 116.5 ps, 14.8 fF
   901.81 v u_drain/_10391_/Y (NOR2x1_ASAP7_75t_R)
   953.56 v u_drain/_10392_/Y (OR2x2_ASAP7_75t_L)
  1002.40 v u_drain/place2161/Y (BUFx6f_ASAP7_75t_R)
  1067.49 v u_drain/place2157/Y (BUFx3_ASAP7_75t_R)
  1143.68 v u_drain/_14327_/Y (OR4x1_ASAP7_75t_L)
  1213.97 v u_drain/pool_data[55]$_DFFE_PP_/D        slack +2.4 ps (flow timer)

The routed picture (``runs/route.png``, metals M1 to M9 streamed from the
final GDS) shows the six register files as the open areas, the M7 to M9 mesh
over the whole core and the lane channel between the two pooling columns.

3. First sign-off run
=====================

``signoff run signoff/ebp.toml --record`` on that final database and GDS
(commit 93e951a) ran every check. It ended SIGNOFF FAIL with 26 checks
passed, two failed and six not applicable. Setup slack was +9.3 ps at SS and
hold slack +9.5 ps at FF. The two failed checks were these:

- ``structure``: six constant outputs, ``req0_addr[2:0]`` and
  ``req1_addr[2:0]``, which are zero because rows start on 8-byte boundaries.
  They are now listed under ``[[allow]]`` with that reason.
- ``electrical``: six input ports (``idx_valid``, ``pool_ready``,
  ``req0_ready``, ``req1_ready``, ``ret0_valid``, ``ret1_valid``) met logic
  with no buffer between. The flow had no port buffering. Data inputs reach a
  hold buffer first, but these handshake inputs fanned straight into logic.

4. ECO on the routed database
=============================

Two scripted stages between detailed route and the final stage repair the
routed database (commit b54b660).

``5_3_eco`` buffers every input that meets logic at its pin (seven ports,
``scan_en`` among them), repairs timing and reroutes the nets of every new,
resized or moved cell. The timer falls back to wire-load models on nets that
have no extracted parasitics, so the repair uses placement estimates of every
net. The buffers cost 22 ps on those estimates, and the repair brought setup
back to +8.0 ps with six buffers and 26 resized cells. After 70 nets were
rerouted (853 router violations in the first pass, 0 after five, 52 minutes)
the extraction gave -12.0 ps at SS, so the placement estimates were about
20 ps optimistic on these port paths. The closest endpoints were the
return-port skid registers, whose enables come from ``ret0_valid`` and
``ret1_valid``.

``5_4_eco`` repairs the rest with Vt swaps on the extracted timing. The
resizer chooses the swaps in a session of its own, because its swaps drop the
wires of every net on the cell. The second session makes the same swaps
directly on the database, which keeps the wiring, since an LVT and an RVT
cell of one function share footprint and pins. Fifteen cells were swapped
from RVT to LVT, and setup at SS came to +3.1 ps with no net rerouted.

=====================  ==============  ==============  ==============
Figure                 Detailed route  After 5_3_eco   After 5_4_eco
=====================  ==============  ==============  ==============
Setup WNS at SS        +2.4 ps         -12.0 ps        +3.1 ps
Setup TNS at SS        0               -171.4 ps       0
Hold WNS at FF         +9.4 ps         +8.9 ps         +8.9 ps
Instances              56,102          56,115          56,115
=====================  ==============  ==============  ==============

5. Sign-off
===========

``signoff run signoff/ebp.toml --record`` on the final database and GDS after
the ECO (commit b54b660) ended SIGNOFF PASS, with 28 checks passed and six not
applicable. The table gives the main figures, which are also in
``runs/signoff.csv``.

=========================  ===========================  ======================
Figure                     Value                        Limit or goal
=========================  ===========================  ======================
Setup slack, func, SS      +9.6 ps                      0
Setup slack, func, FF      +199.4 ps                    0
Hold slack, func, FF       +9.0 ps                      0
Setup slack, shift, SS     +4,501 ps                    0
Clock latency, skew        347 ps, 62 ps
Port skew                  29.3 ps
Power, workload            69.5 mW (53.1 mW macros)
Static IR drop             1.16% (8.1 mV)               3%
Router violations          0                            0
DRC violations             0 (44,146 stock markers)     0
LVS                        pass
Signal wire                266 mm, 175 um on M7         none above M7
Placed cells               53,138 (57.8%)
Lines, branches covered    99.66%, 99.14%               90%, 90%
Mutants caught             90% and 95%                  85% and 70%
Row cycles over plan       0                            0
Latency                    4 cycles                     17
=========================  ===========================  ======================

The own checks were run on the same database: the scan shift through all
eight chains, the four-state simulation, the SLVT share (0% of 53,138
cells), the floorplan check on the placed database and the clock report
(372 ps insertion and 65 ps skew at SS, 210 ps and 50 ps at FF, macros 8 ps
early), and all passed. The flow's own drop estimate on the final database
was 1.76% on VDD and 1.79% on VSS with default activity, against the 1.16%
that sign-off measured on the workload.

The layer RC that the flow reads (fitted to DRT 1, commit 398d769) was
correlated with the OpenRCX extraction of this routed database by the
estimate and compare steps of ``flow/checks/rc_fit.tcl``. All of the worst
500 setup paths were estimated within 10% of their extracted arrival, the
largest difference being +5.6% (estimate slower). A new fit to this database,
run by ``make rc-fit`` into the build folder only, also gave 500 of 500. The
committed fit was left as it is, because the flow that made this layout read
it.

6. Not checked, and open
========================

The rebuilt views, the frozen table and the faults have nothing listed, and
the kit has no antenna rules. The hand-off views (abstract, Liberty per
corner, netlist, SPEF, SDC and GDS) are written by ``make views`` but are
compared with nothing. Port buffering belongs in placement, where the repair
sees the buffers from the start. It stands in the ECO stage here because the
layout was already routed when sign-off found the missing buffers, and the
next layout run should move it.

=====================================================
ECO 1 trials: spread tables on the Layout 5 database
=====================================================

1. Runs
=======

The ECO 1 stage was developed on a copy of the Layout 5 build, in which every
result of the frozen flow had been made by run Layout 5 and none was made
again. Eight trials of the stage ran there with ``THREADS=8``, from working
files that were not yet committed, so they name no commit. Each trial
resynthesized the patched RTL with the frozen settings and ran the ECO 1
stage as one OpenROAD session from the final database of Layout 5. The table
gives the stage's own figures from the flow's timer, setup at SS and hold at
FF and SS in mode ``func``, after extraction of the ECO database.

================  ===========  ==========  ===========  =========  ========  ========  ==========
Trial             Cells added  Cells gone  Nets routed  Setup SS   Hold FF   Hold SS   Stage time
================  ===========  ==========  ===========  =========  ========  ========  ==========
Layout 5 (start)  --           --          --           +11.7 ps   +9.7 ps   +34.1 ps  --
A, whole cones    217          122         368          -179.3 ps  -26.8 ps  -28.1 ps  64 min
B, select module  103          0           142          -8.1 ps    +3.5 ps   +17.3 ps  61 min
C, final method   90           0           144          +6.4 ps    +2.0 ps   +17.9 ps  58 min
H, cone Vt swaps  90           0           144          -1.6 ps    +2.4 ps   +15.8 ps  59 min
H + Vt swaps      90           0           144          +12.9 ps   +2.4 ps   +15.8 ps  4 min
================  ===========  ==========  ===========  =========  ========  ========  ==========

Trials D to G stopped early and have no row (section 6).

2. Trial A: whole cones
=======================

Trial A carried the fan-in cones of the 33 registers and the two outputs
whose next state the patch changes, 201 combinational cells and the 16
spread flip-flops, from the resynthesized netlist into the database, moved
the registers' data pins and the outputs' nets onto them, and removed the
122 frozen cells that this left dead. The resynthesized cone had seen no
placement or repair, and it lengthened the head record's path through
``issue_valid`` into the tag tracker by about 190 ps:

::

   602.3  ^ u_index_frontend/_1067_/Y (OA21x2_ASAP7_75t_R)     head record, table field
   712.3  ^ u_request_steer/eco105713/Y (BUFx6f_ASAP7_75t_L)   first cell of the new cone
  1195.0  v u_request_steer/eco105805/Y (BUFx4f_ASAP7_75t_L)   issue_valid, 13 cells later
  1425.7  v u_tag_tracker/allocated[45]$_SDFF_PP0_/D           slack -179.3 ps

Hold failed on the new scan links between clock leaves, for example from a
spread flip-flop on its descriptor's gated clock (316.5 ps at SS) into
``stage2_valid`` on a leaf of the register tree (397.4 ps), -28.1 ps.
The frozen cones had been placed and repaired over four stages, so the method
was changed to keep them (design specification, section 10.2).

3. Trial B: the select as a module of its own
=============================================

In trial B the patch put the port select into a module of its own, so the
descriptor's port bit stays a net of the resynthesized netlist
(``head_descriptor[50]``). On the frozen netlist every path from the 16 port
flip-flops passes through that net, and its frozen driver is the last gate
of the repaired port selection (``u_request_steer/_05759_``). The stage moved
that driver onto a new net read by the select and let the select drive the
frozen net, so the 33 registers and the two outputs kept their frozen,
repaired logic. The new logic was the 16:1 selection of the spread bits, the
select, and the spread bits' data input, and nothing became dead. Repair of
the new cells only and delay buffers ahead of the scan inputs that missed hold
were added in this trial.

The closest setup path after extraction went through the new selection of
the spread bits:

::

   602.3  ^ u_index_frontend/_1073_/Y (OA21x2_ASAP7_75t_R)     head record, table field
   715.0  ^ u_request_steer/eco1_07768/Y (BUFx2_ASAP7_75t_L)   third buffer of the table bit
   893.6  v u_request_steer/eco1_10175/Y (AO21x2_ASAP7_75t_L)  spread bit selected
   941.5  ^ u_request_steer/eco1_u_port_select_2/Y (XNOR2x1)   head_port
  1244.6  ^ u_tag_tracker/allocated[61]$_SDFF_PP0_/D           slack -8.1 ps

The frozen port selection ends at 877 ps on the same head record, and the
path through the port bit had +48.0 ps on the Layout 5 database. The spread
term came about 16 ps later than the port bit, and its AND and XOR added
about 48 ps.

4. Trial C: final method
========================

Trial C takes each table's odd-row port (port XOR spread) from its own
flip-flops before the head record arrives, selects it with a second 16:1
selection beside the frozen one, and lets the row bit choose between the two
in the select module (one AND and one AO21 in the resynthesis). The spread
term then has one gate after its selection instead of two. Repair of the new
cells was held to Vt swaps and sizing, with 15 ps of setup margin on placement
estimates, because buffering or cloning a new cell can put a pin on a frozen
net that the new logic reads (ODB-0373 on ``head_data[58]`` in a first
attempt). It swapped 17 new cells to LVT and sized 4 up, and took the
estimate from -44.3 ps to +10.3 ps. Seven delay buffers went ahead of five
scan inputs. All 64,580 fill cells were taken out for the stage, and 64,443
went back under their own names. The new cells cover 137, whose spans got 107
new fill cells.

The stage added 90 cells (83 of new logic with the 16 spread flip-flops, and
7 hold buffers) and removed none. It routed 144 nets again, and the router's
violations fell from 1,193 after the first pass to 691 and then to 0. Against
the frozen DEF, 90 nets are new, 54 have changed pins and 410 have changed
wires. The flow's timer gave +6.4 ps at SS after extraction, 5.3 ps below the
frozen database, within the stage's 10 ps margin. The closest setup path now
runs through the selection of the odd-row port into the bag tracker's issue
register:

::

   659.3  ^ u_index_frontend/_1076_/Y (OA21x2_ASAP7_75t_R)     head record, table field
   841.0  v u_request_steer/eco1_10248/Y (OA21x2_ASAP7_75t_L)  odd-row port selected
   923.7  v u_request_steer/eco1_u_port_select_4/Y (AO21x2)    head_port, on the frozen net
  1009.1  v u_request_steer/_05778_/Y (OA211x2_ASAP7_75t_L)    frozen issue logic
  1232.6  ^ u_request_steer/bag_issue_sample[7]$_DFFE_PP_/D    slack +6.4 ps

The closest hold path at FF is a scan link from a spread flip-flop on its
descriptor's gated clock (179.7 ps) into ``stage2_valid`` on the register tree
(228.0 ps), through two delay buffers, with +2.0 ps.

The picture (``runs/eco1_cells.png``, metals M1 to M6 from the GDS of trial
C, the power mesh hidden) marks the 90 new cells in red. Most lie in one
cluster in the west band, between the macro columns, where the request
steering is placed. A few delay buffers and spread flip-flops sit farther off,
beside the scan neighbours that their chain positions gave them.

5. Sign-off of trial C
======================

``signoff run signoff/ebp_eco1.toml --only logic,timing,layout,decks`` on the
database and GDS of trial C passed 21 checks, among them equivalence with the
resynthesized netlist, the rtl check against the patched RTL, slack in both
modes at every corner, routing, DRC, LVS, power and IR drop. The frozen
comparison failed on its exception list:

::

   FAIL  frozen       8 of 9 items passed, 179 s
           fail listed: 139 frozen.except names that match no change: u_request_steer.eco1_*,
           ECO1_FILLER_*, FILLER_115_844, FILLER_140_590, FILLER_141_743 and 134 more
           note: clock_tree: frozen.except allows 16 changes

The comparison counts neither added cells nor fill as changes, so the list
that the stage had written (every added cell, the new fill and the 137
displaced fill cells) named 139 patterns that matched nothing. It now holds
only the pattern of the 16 spread flip-flops, the new clock sinks, and
``--only frozen`` on the same database passed 9 of 9. ``--only
lock,design,bench,coverage,mutants`` on the patched copy passed, with the
bench's 12 runs (15 items) including the new spread run. The table gives the
figures against those of run Layout 5.

============================  ====================  =====================  ======================
Figure                        Layout 5              ECO 1, trial C         Limit or goal
============================  ====================  =====================  ======================
Setup slack, func, SS         +14.5 ps              +2.8 ps                0, at most 10 ps lost
Setup slack, func, FF         +200.2 ps             +201.1 ps              0
Hold slack, FF, both modes    +9.9 ps               +2.2 ps                0
Hold slack, SS, both modes    +34.1 ps              +17.9 ps               0
Setup slack, shift, SS        +4,333 ps             +4,335 ps              0
Timed endpoints               46,157                46,237
Clock latency, skew           349 ps, 67 ps         350 ps, 67 ps
Power, workload               69.4 mW               69.4 mW
Static IR drop                1.16%                 1.16%                  3%
Signal wire                   267 mm, 99 um on M7   268 mm, 145 um on M7   none above M7
Placed cells                  52,588                52,678
Cells moved, added, removed   --                    0, 90, 0               0, 300, 0
Nets rerouted                 --                    496                    750
Lines, branches covered       99.66%, 99.14%        99.66%, 99.16%         90%, 90%
Mutants caught                90% and 95%           90% and 95%            85% and 70%
============================  ====================  =====================  ======================

Setup at SS lost 11.7 ps against run Layout 5, more than the 10 ps margin of
the ECO 1 stage (design specification, section 10.7), so that margin is open
in ``signoff/pending``. The flow's timer read the same path at +6.4 ps, 3.6 ps
better than sign-off, as on Layout 5 (+11.7 ps against +14.5 ps the other
way). The closest path in sign-off is the one of section 4, through the
selection of the odd-row port. The closest hold path at FF is the scan link
into ``stage2_valid`` of section 4, at +2.2 ps.

The spread fault (``eco/faults/spread_wrong_table.patch``), planted by hand
in a scratch copy of the patched sources, failed the run that its entry names:

::

   FAIL  bench        14 of 15 items passed, 65 s
           fail run/test=spread+spreadtoggle+spreadstall+spreadreset: BENCH FAIL request for
           address d3cd0f8cd0 on port 0, its record is expected on port 1 (table 0,
           descriptor port 0, spread 1, row 000008a5)

Not run on trial C: the gate-level bench runs, the faults as the sign-off
command plants them, the goals as a check, the record check, the hand-off
views and their check, and ``make release``.
The names of two new nets inside the select carried a hierarchy divider, so
the flow's own timer and clock report dropped their parasitics (STA-1650).
The stage now names new nets without one. Sign-off extracts the layout
itself and was not affected.

6. Trials D to H and the Vt swaps on the extraction
===================================================

Trial C lost 11.7 ps of setup at sign-off against the 10 ps margin of the
stage. Five more trials ran on the same copy of the Layout 5 build, from
working files, with ``THREADS=8``; the last ran through routing and was then
given the Vt swaps of a new step on its extraction. A what-if in the flow's
timer on the routed database of trial C showed why both halves of the select
mattered: through the frozen port selection (``_05759_``, on pin ``A1`` of
the select's AO21) the closest path had +7.8 ps, and through the odd-row
selection (on pin ``B``, after the AND2) +6.4 ps. Sizing the select, its AND2
or the last gate of the odd-row selection up or down gained nothing on either.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Trial
     - Change against trial C
     - Setup SS, flow's timer
   * - D
     - pin swaps and buffering allowed in the repair of the new cells, with
       20 ps of margin
     - stopped: ODB-0372 on the frozen driver's new net
   * - E
     - AND2 and AO21 of the select merged into an AO22; new gates LVT
       before repair
     - +3.8 ps on placement estimates, stopped
   * - F
     - select as three NAND2
     - +2.7 ps on estimates, stopped
   * - G
     - select and the frozen AO21 ``_05759_`` merged into one AO322
     - +5.3 ps on estimates, stopped
   * - H
     - new gates LVT before repair; the frozen cells on the paths through
       the new logic may swap Vt in place
     - +15.1 ps on estimates, -1.6 ps extracted
   * - H, Vt swaps
     - Vt swaps chosen on the extraction of H's routed database
     - +12.9 ps extracted

Trial C's placement estimates after repair read +10.3 ps, so trials E to G
were stopped once their estimates read worse. In each the closest path came
through the frozen port selection, and that side read worse than with the
AO21 of trial C. On it the AO22 took 40.1 ps, the two NAND2 40.0 ps, and the
AO322 60.5 ps, with the frozen gate before it 8.9 ps slower under the AO322's
larger inputs.

Trial H kept the select of trial C and freed 308 frozen cells on the paths
through the new logic (the cone from the new cells forward to registers and
backward from their data inputs, without clock and ``scan_en`` trees) for Vt
swaps only. On estimates that repair swapped two of them and reached +15.1 ps,
but after routing the flow's timer read -1.6 ps: the odd-row selection's
buffer on the table bit (``eco1_07818``) had stayed a ``BUFx3``, since the
estimates gave that side enough slack, and the routed path ran through it:

::

   658.9  ^ u_index_frontend/_1076_/Y (OA21x2_ASAP7_75t_R)     head record, table field
   720.1  ^ u_request_steer/eco1_07818/Y (BUFx3_ASAP7_75t_L)   table bit for the odd-row selection
   869.9  v u_request_steer/eco1_10268/Y (AO21x1_ASAP7_75t_L)  odd-row port selected
   931.5  v u_request_steer/eco1_u_port_select_4/Y (AO21x2)    head_port, on the frozen net
  1240.3  ^ u_request_steer/bag_issue_sample[7]$_DFFE_PP_/D    slack -1.6 ps

From placement estimates to extraction the setup WNS fell by 3.9 ps in
trial C and by 16.7 ps in trial H. The stage therefore gained a step on the
extraction of the routed ECO database (design specification, section 10.5,
steps 11 and 12): the resizer chooses Vt swaps among the new cells and the
frozen cells of the same cone in a session of its own, aiming at 12 ps, and a
second session makes them on the database, which keeps every place and wire.
On trial H it swapped two frozen cells, the head record's table-bit gate
``u_index_frontend/_1076_`` and the buffer ``u_request_steer/place2048`` in
the frozen port selection, both RVT to LVT, and the flow's timer read
+12.9 ps, 1.2 ps above the frozen database. The choice took 67 s.

``signoff run signoff/ebp_eco1.toml --only logic,timing,layout,decks`` on the
database and GDS after those swaps passed all 22 checks that it ran. The table
gives the figures against trial C.

============================  ====================  =====================  ======================
Figure                        ECO 1, trial C        Trial H, Vt swaps      Limit or goal
============================  ====================  =====================  ======================
Setup slack, func, SS         +2.8 ps               +15.9 ps               0, at most 10 ps lost
Hold slack, FF, both modes    +2.2 ps               +2.4 ps                0
Hold slack, SS, both modes    +17.9 ps              +15.8 ps               0
Setup slack, shift, SS        +4,335 ps             +4,335 ps              0
Cells added, removed, moved   90, 0, 0              90, 0, 0               300, 0, 0
Cells resized                 --                    4                      --
Nets rerouted                 496                   497                    750
Static IR drop                1.16%                 1.16%                  3%
============================  ====================  =====================  ======================

``--only lock,design,bench,coverage,mutants,gatesim,goals,faults`` on the
same build passed the bench (15 items), coverage, the 24 gate-level items on
the ECO netlist, mutants and the 10 faults; its goals check failed only
because that run measured no layout figures. The four surviving mutants are
those of run record Mutants 1, numbered 6, 17, 29 and 104 on the patched copy
(the drain's bias register of context 0, the deep-cancellation limit of a
drain bias adder, bit 6 of the written slot count, and the next-context
pointer). The patch changes none of that logic, and the arguments there rest
on timing that it keeps (one request every two cycles, the row beats of the
return ports); they were argued again, not probed again, on the patched
copy.

Setup at SS gained 1.4 ps against run Layout 5 (+14.5 ps), so the stage's
margin holds. The four resized cells are the frozen cells that swapped to
LVT, two in the repair on estimates and two on the extraction; the frozen
comparison counts them as resized, with no move and no removal.

7. Clock skew of Layout 5
=========================

The trace of the skew of Layout 5 against Layout 4 from the clock reports is
in run record ECO 1, section 6.


8. A clean-clone trial of the release run
=========================================

The release run of 1.2 (run ECO 1) was tried once from a clean clone of
commit 12ec738 with an empty build folder, ``make signoff THREADS=8 RECORD=1
ECO1_RECORD=1``, the command of that run. The trial ran on a machine of the
same kind (15 cores, 48 GB) whose cores were about half as fast: with the
same eight threads busy, each stage took longer than in run Layout 5.

================  ===================  ===================
Stage             Run Layout 5         Clean-clone trial
================  ===================  ===================
Synthesis         2 min                3 min
Global placement  6 min                9 min
Clock tree        6 min                9 min
Global route      3 min                8 min
Detailed route    88 min               186 min
Whole layout      about 2 h            3 h 51 min
================  ===================  ===================

The detailed router used 7.3 cores on average (21 h 28 min of processor time
in 2 h 55 min of routing), so it was not held back by other work. The
frozen database repeated run Layout 5: the router's violations fell from
16,380 to 2,176, 1,360, 31, 4, 4 and 0, and the flow's figures of every stage
summary are those of the stage table in run record Layout 5 (detailed route
+1.9 ps, Vt swaps +11.7 ps, final +11.7 ps at SS, hold +9.7 ps at FF and
+34.1 ps at SS, 7,776.5 um2 of cells, clock insertion 374.5 ps and skew
71.1 ps at SS).

At that pace the run could not end within the time that one run has here, so
``make signoff`` was changed: the frozen database's views, sign-off and own
checks now start as soon as the layout is built, beside the build of the ECO
database, and the ECO's steps follow that build. The trial was stopped in the
resynthesis of the patched copy, moved to the commit with that change, and
went on in the same build folder, where make found the layout up to date.
Its later steps are therefore not those of a release run.

On the new commit (30ea8fd) the frozen database's steps ran beside the ECO 1
stage and all eleven passed in 67 minutes. ``signoff run signoff/ebp.toml
--record`` ended ``SIGNOFF PASS ebp: 29 passed`` (frozen, antenna, rebuilt,
levels and record not applicable) in 34 minutes, and its 18 figures
were those of run Layout 5 in ``runs/signoff.csv`` to the last digit
(setup +14.501 ps at SS, hold +9.922 ps at FF, 69.4392 mW). The view check,
the own checks, the floorplan checks, the clock report (374.5 ps of
insertion and 71.1 ps of skew at SS, 52.2 ps at FF) and the unit spread
passed.

The ECO 1 stage started beside them. Up to the first pass of its detailed
route, 65 minutes in, its log gave the figures of trial H: 83 cells added
with the 16 spread flip-flops, none removed, 308 frozen cells in the cone
and 2 of them swapped to LVT on estimates, 7 delay buffers ahead of the 32
changed scan links, all 64,580 fill cells taken out and 144 nets routed
again. The router's first pass left 1,174 violations. The trial was stopped there, in the router's
second pass. From the steps it measured, the whole release run would take
about seven and a half hours at that pace: 3 h 51 min of layout, about 1 h
45 min of ECO stage, about an hour for the ECO's sign-off steps and about
40 minutes for ``make release``. Run ECO 1 is left to a run that can go
through in one piece.

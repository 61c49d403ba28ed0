==================================
Mazaruni-EBP integration notes
==================================

1. The block and its views
==========================

Mazaruni-EBP (block ``ebp``) is the embedding-bag gather and pooling tile of
the recommendation inference accelerator, which carries 32 of them. It takes
index records from the sequencer and reads int8 embedding rows from the memory
fabric on its west edge, and it sends pooled 64-element BF16 vectors to the
interaction engine on its east edge. It is one flat ASAP7 block with one clock
input, six register-file macros and full scan.

The figures in these notes are from run Layout 5, the layout of release 1.1,
whose final database and GDS were signed off. Release 1.2 adds ECO 1 to it,
and section 9 gives what that changes for the parent. The hand-off views are
built by ``make views`` from the final routed database of the release (the
ECO 1 database for release 1.2, ``HANDOFF=ebp`` for that of release 1.1),
each timing view in an OpenROAD session of its own, because with several
corners loaded the fast view gets the slow delays. The table lists them.

======================  ======================================================
View                    Content
======================  ======================================================
``ebp.gds``             final layout, metals M1 to M9, with the six register
                        files as empty cells, because the kit has no layout
                        for them (they are black boxes in DRC and LVS)
``ebp.lef``             outline, signal pins on M4 and M6, supply pins on M9,
                        and obstructions on M1 to M9 over the whole block
``ebp.v``               flat gate-level Verilog of the final database, scan
                        chains included, without supply pins and
                        physical-only cells
``ebp.spef``            parasitics extracted from the routed database as
                        sign-off extracts them, one set for every corner
``ebp_slow.lib``        timing model at SS (0.63 V, 100 C) of mode ``func``,
                        fitted to the flat timing of the routed database
``ebp_fast.lib``        timing model at FF (0.77 V, 0 C), made in the same way
``ebp_func.sdc``,       stand-alone constraints of each mode at SS, with the
``ebp_shift.sdc``       port budgets written as numbers
``ebp_func_fast.sdc``,  the same at FF
``ebp_shift_fast.sdc``
======================  ======================================================

The mode SDCs read in OpenSTA with nothing but the netlist, the SPEF and the
kit's Liberty. The committed constraints count each port budget from the
register whose clock arrival is nearest the block's mean clock arrival
(section 4.1). OpenSTA counts a maximum delay from that register's late
arrival and a minimum delay from its early arrival, so the written numbers are
the budget plus those arrivals for an input and the budget less them for an
output. The reference register can differ between corners and between
layouts. The table gives the arrivals of run Layout 5.

======  ===========================================  ============  =============  ============  ================================
Corner  Reference register                           Mean arrival  Early arrival  Late arrival  Index input, -max and -min
======  ===========================================  ============  =============  ============  ================================
SS      ``u_drain/g_fifo_word[2].stored[109]``       349.2 ps      323.4 ps       375.1 ps      755.1 ps and 323.4 ps
FF      ``u_request_steer/stage1_base[20]``          198.3 ps      185.5 ps       211.1 ps      591.1 ps and 185.5 ps
======  ===========================================  ============  =============  ============  ================================

The timing models are made in three OpenSTA and OpenROAD sessions for each
corner, with one corner loaded in each. ``write_timing_model`` first writes a
model from the routed database with its SPEF and the ``func`` constraints of
the corner, less their driving cells. That model leaves out the 5% OCV
derates and takes ideal clock edges at the pins, which made the models of
release 1.0 up to 33.6 ps optimistic at the ports. A second session therefore
times the flat netlist with the SPEF and the whole ``func`` SDC of the corner,
as sign-off does, and records the worst slack of every port for each edge. A
third session places the written model in a one-instance wrapper under the
same SDC and moves each setup and hold constraint and each clock-to-output
table by the difference in slack, rounded up to 0.001 ps. Every output
carries two clock arcs, the first giving the latest clock-to-output time and
the second the earliest (marked ``sdf_cond : "earliest"``).

The models are exact with the driving cell and the 5 fF port loads of the
mode SDCs, and with the 5% cell derates of the specification applied to the
block at the top, as the mode SDCs apply them. Without those derates the
latest clock-to-output arcs are about 5% short. Setup and hold constraints
are scalar, and the clock-to-output offset is the same at every load. The
models cover mode ``func``, in which ``scan_en`` is held low and has no arc,
so a parent timing mode ``shift`` must time the block flat with ``ebp.v``
and ``ebp.spef``.

``make view-check`` loads the views as the parent would. In OpenROAD it reads
the kit's LEF, ``ebp.lef`` and the timing model of one corner around a
one-instance wrapper, and in OpenSTA it reads each mode SDC alone with the
netlist and the SPEF. The flat port slacks of the mode SDCs are first held
to the sign-off reports wherever those list the same path. The check then
compares every port arc of each model with them and fails on any arc that is
better than sign-off by more than 0.01 ps. The table gives what it measured
on the views of run Layout 5, against the floorplan and the sign-off run.
The models of release 1.0 fail this check on the database of run Layout 4,
with 1,650 arcs better than sign-off at SS (up to 33.6 ps of input setup)
and 1,876 at FF (up to 24.3 ps). On the views of run Layout 3 the check was
also seen to fail on an abstract with one pin moved to the north edge, on
the FF model given as the SS one, and on the committed SDC in place of a
generated one.

=====================================  ==========================================  ===================================
Item                                   Run Layout 5                                Reference
=====================================  ==========================================  ===================================
Abstract size                          193.75 um x 88.29 um                        frozen outline
Signal pins                            317 west (159 M4, 158 M6), 160 east         pin plan, none north or south
                                       (80 M4, 80 M6)
Supply pins                            18 VDD and 18 VSS straps on M9              floorplan
``clk`` pin capacitance                16.32 fF at SS, 16.78 fF at FF              equal to sign-off's load on ``clk``
Setup and hold WNS, mode SDCs alone    equal to sign-off within 0.001 ps in both   sign-off run
                                       modes at SS and FF
Port slacks, mode SDCs alone           equal to sign-off within 0.001 ps on every  sign-off run
                                       path that sign-off lists
Input setup and hold, 438 arcs each    at most 0.001 ps worse than sign-off, none  flat timing, held to sign-off
                                       better, at SS and FF
Clock to output, latest and earliest,  at most 0.001 ps worse than sign-off, none  flat timing, held to sign-off
500 arcs each                          better, at SS and FF
=====================================  ==========================================  ===================================

The 0.001 ps of pessimism is the rounding of the offsets that the fit adds,
and it is the only pessimism that the models carry against sign-off.

In mode ``shift`` the kit's clock-gate Liberty stops the rising edge through
a gate whose test enable is held high, so OpenSTA leaves the gated registers
untimed with the plain kit Liberty. Mode ``shift`` leaves ``scan_en`` free
from release 1.1 on, so the condition no longer applies there, but a parent
that holds ``scan_en`` high must read flip-flop libraries without it, as the
views, the view check and sign-off do.

2. Pin map
==========

2.1 Outline and signal pins
---------------------------

The block is a rectangle of 193.75 um x 88.29 um with its long axis from west
to east (abstract of run Layout 5). The outline is frozen with the RTL
(design specification, section 7.1). Run Layout 3 had a die 2 nm wider,
because its width was still derived from the core at that time. Signal pins are on the west and east edges only.

Each signal pin is a rectangle 0.240 um deep from the edge, 0.024 um high on
M4 and 0.032 um high on M6. Along each edge the pins alternate between M4 and
M6, beginning with M4 at the north end. Within a bus, bit 0 is the northernmost
pin and the other bits follow in order towards the south. The pin pitch is
0.224 um to 0.320 um on the west edge (0.269 um on average) and 0.480 um to
0.576 um on the east edge (0.536 um on average). In the tables of sections 2.2
and 2.3 the y values are the outer edges of the first and last pin rectangles
of each group, and a group marked M4, M6 alternates between the two layers.

2.2 West edge
-------------

The west edge carries 317 pins at x = 0 to 0.240 um. The table lists them from
north to south as they are in the abstract of run Layout 5.

=====================  ====  =========  ==========  ==========  ========
Ports                  Pins  Direction  North y     South y     Layers
=====================  ====  =========  ==========  ==========  ========
``idx_data[0..63]``    64    input      86.712 um   69.696 um   M4, M6
``idx_ready``          1     output     69.480 um   69.456 um   M4
``idx_valid``          1     input      69.216 um   69.184 um   M6
``req0_addr[0..39]``   40    output     68.952 um   58.432 um   M4, M6
``req0_ready``         1     input      58.152 um   58.128 um   M4
``req0_tag[0..5]``     6     output     57.888 um   56.544 um   M4, M6
``req0_valid``         1     output     56.288 um   56.256 um   M6
``req1_addr[0..39]``   40    output     55.992 um   45.504 um   M4, M6
``req1_ready``         1     input      45.240 um   45.216 um   M4
``req1_tag[0..5]``     6     output     44.960 um   43.584 um   M4, M6
``req1_valid``         1     output     43.360 um   43.328 um   M6
``clk``                1     input      43.080 um   43.056 um   M4
``rst_n``              1     input      42.784 um   42.752 um   M6
``scan_en``            1     input      42.552 um   42.528 um   M4
``scan_in[0..7]``      8     input      42.272 um   40.368 um   M4, M6
``ret0_data[0..63]``   64    input      40.096 um   23.136 um   M4, M6
``ret0_ready``         1     output     22.880 um   22.848 um   M6
``ret0_tag[0..5]``     6     input      22.584 um   21.248 um   M4, M6
``ret0_valid``         1     input      21.000 um   20.976 um   M4
``ret1_data[0..63]``   64    input      20.704 um   3.744 um    M4, M6
``ret1_ready``         1     output     3.488 um    3.456 um    M6
``ret1_tag[0..5]``     6     input      3.192 um    1.856 um    M4, M6
``ret1_valid``         1     input      1.608 um    1.584 um    M4
=====================  ====  =========  ==========  ==========  ========

2.3 East edge
-------------

The east edge carries 160 pins at x = 193.51 um to 193.75 um. The table
lists them from north to south as they are in the abstract of run Layout 5.

======================  ====  =========  ==========  ==========  ========
Ports                   Pins  Direction  North y     South y     Layers
======================  ====  =========  ==========  ==========  ========
``pool_data[0..127]``   128   output     86.712 um   18.688 um   M4, M6
``pool_last``           1     output     18.168 um   18.144 um   M4
``pool_ready``          1     input      17.632 um   17.600 um   M6
``pool_sample[0..15]``  16    output     17.112 um   9.088 um    M4, M6
``pool_table[0..3]``    4     output     8.568 um    6.912 um    M4, M6
``pool_valid``          1     output     6.408 um    6.384 um    M4
``err_tag``             1     output     5.856 um    5.824 um    M6
``scan_out[0..7]``      8     output     5.352 um    1.536 um    M4, M6
======================  ====  =========  ==========  ==========  ========

2.4 Supply pins
---------------

The supply pins are vertical straps on M9, 1.6 um wide, which run from
y = 1.071 um to y = 87.219 um. Each rail has 18 straps at a pitch of 10.8 um,
and each VSS strap lies 3.6 um west of a VDD strap, centre to centre. The
table gives the first and last strap of each rail in the abstract of run
Layout 5.

=====  ======  ===================  =====================  ==========
Net    Straps  First strap, x       Last strap, x          Pitch
=====  ======  ===================  =====================  ==========
VSS    18      4.28 to 5.88 um      187.88 to 189.48 um    10.8 um
VDD    18      7.88 to 9.48 um      191.48 to 193.08 um    10.8 um
=====  ======  ===================  =====================  ==========

The centre of VSS strap n (0 to 17) is at x = 5.08 + 10.8 n um, and that of
VDD strap n at x = 8.68 + 10.8 n um.

3. Power
========

3.1 Grid inside the block
-------------------------

The grid of the block runs from the cell rails up to the M9 pins. The rails
reach an M5 strap every 2.7 um through via stacks from M2 to M5, the straps of
adjacent layers from M5 to M9 are joined by vias at each crossing, and the M5
straps also drop onto the M4 supply rails of the register files.
The table gives the straps by layer. The pitch is the distance from one strap
of a net to the next strap of the same net, and the spacing is the gap between
a VDD strap and the VSS strap beside it.

=========  ==========  =========  =========  ========  =====================================
Layer      Direction   Width      Spacing    Pitch     Use
=========  ==========  =========  =========  ========  =====================================
M1, M2     horizontal  0.018 um   --         0.54 um   rails along the standard-cell rows
M5         vertical    0.120 um   0.072 um   2.7 um    straps over cells and register files
M6         horizontal  0.288 um   0.096 um   5.4 um    straps
M7         vertical    0.544 um   0.544 um   5.4 um    straps
M8         horizontal  1.600 um   2.000 um   10.8 um   straps
M9         vertical    1.600 um   2.000 um   10.8 um   straps and supply pins
=========  ==========  =========  =========  ========  =====================================

3.2 Connection from the parent
------------------------------

The block takes its supply only through the M9 pins. The parent must connect
all 18 VDD and all 18 VSS straps from above through V9, with Pad-layer straps,
which run horizontally across the vertical pins, or with bumps over the pins.
The drop figures of section 3.3 assume that each M9 pin is held at the ideal
supply along its whole length. Any drop in the parent grid down to the pins,
including the drop along a pin between two parent vias, therefore counts
against the parent's share. On the sign-off workload of run Layout 5 the block
draws 69.4 mW, about 99 mA at 0.70 V.

3.3 Static IR drop
------------------

The specification's limit for the block is 3% of the supply per rail, which is
21 mV at the typical corner (0.70 V). Sign-off analysed the drop at TT with
the power of the simulated workload at 943 ps (69.4 mW, of which 53.1 mW in
the register files) and an ideal supply over the 18 M9 pins of each rail. The
table gives the result of run Layout 5.

=====  ===========  ================  ==================================================
Rail   Limit        Run Layout 5      Worst point
=====  ===========  ================  ==================================================
VDD    3% (21 mV)   1.16% (8.14 mV)   tag-table register file, x 22.756 um, y 16.08 um
VSS    3% (21 mV)   1.11% (7.76 mV)   tag-table register file, x 22.756 um, y 16.08 um
=====  ===========  ================  ==================================================

The drops of the levels add. The drop from the system supply to a cell of the
block is the parent's drop down to the M9 pins plus the block's drop from the
pins to the cell, and the sum must stay within the system budget. The parent
should count the block's limit of 3% against that budget rather than the
measured 1.16%, because the measured figure depends on the workload and on the
register files' power model (section 7).

4. Clock and port timing
========================

4.1 Clock
---------

The block has one clock input, ``clk``, on M4 near the middle of the west
edge. Mode ``func`` defines ``core_clk`` on it with a period of 943 ps, and
mode ``shift`` defines ``scan_clk`` with a period of 10 ns. Both carry 28 ps of
setup and 8 ps of hold uncertainty. A clock tree inside the block drives the
8,922 registers and the clock pins of the six register files from ``clk``,
which presents 16.3 fF at SS and 16.8 fF at FF (run Layout 5, sign-off).

The port budgets of section 4.2 count from the mean clock arrival at the
registers of the block, not from the ``clk`` pin. The constraints reference
each port delay to the register whose clock arrival is nearest that mean
(``at_mean_arrival`` of the sign-off constraint script). The parent must
therefore deliver the clock edge to ``clk`` earlier than to the parent
registers by the insertion delay of the block. The mean register arrival in
the block then lines up with the parent registers at the other end of each
interface. A difference that remains between the two arrivals comes out of the
external delays of section 4.2.

The table gives the clock figures of run Layout 5. The mean arrival is from
sign-off, which takes the arrival at each register midway between its early
and late arrival, and it is the reference of the port budgets. The insertion
delay, range, skew and register-file offset are from the clock report of the
flow, which takes the late arrival with the 5% late derate. Both count from
the input of the ``BUFx2`` that the constraints assume drives ``clk``.

=============================================  ===================  ===================
Figure                                         SS                   FF
=============================================  ===================  ===================
Mean register arrival, reference of budgets    349.2 ps             198.3 ps
Port registers (779) from that mean, at most   26.8 ps              24.0 ps
Insertion delay, mean of 8,922 registers       374.5 ps             212.1 ps
Earliest and latest register arrival           334.1 to 405.2 ps    186.0 to 238.2 ps
Skew                                           71.1 ps              52.2 ps
Register-file clock pins against registers     -9.7 ps              -9.1 ps
=============================================  ===================  ===================

The mean arrival is 251.7 ps at TT, and it is the same in both modes. The
Liberty views give the insertion delay from the ``clk`` pin, without a driver,
as minimum and maximum clock tree path arcs, and the parent clock tree should
be balanced on those arcs.

4.2 Port budgets
----------------

Each port is registered inside the block (interface specification,
section 1). The constraints give each interface an external delay, which is
the part of the cycle that lies outside the block. An input delay is the time
from the mean clock arrival of the block until the input is stable at the pin.
An output delay is the time that the parent needs from the pin until the next
mean clock arrival, including the setup time of the receiving register and its
clock difference to the block. The minimum delay is 0 ps on all ports. Inputs
must not change before the mean clock arrival, and outputs can change from the
mean clock arrival on. The table gives the budgets of mode ``func`` (design
specification, section 8.1) with the load that the constraints place on the
ports of each interface.

=======================  ===================================  ===================================  =======  =======  =====
Interface                Inputs                               Outputs                              Max      Min      Load
=======================  ===================================  ===================================  =======  =======  =====
Index stream             ``idx_valid``, ``idx_data``          ``idx_ready``                        380 ps   0 ps     5 fF
Memory request           ``req0_ready``, ``req1_ready``       ``req*_valid``, ``req*_addr``,       500 ps   0 ps     10 fF
                                                              ``req*_tag``
Row return               ``ret*_valid``, ``ret*_data``,       ``ret0_ready``, ``ret1_ready``       500 ps   0 ps     10 fF
                         ``ret*_tag``
Pooled output            ``pool_ready``                       ``pool_valid``, ``pool_data``,       425 ps   0 ps     5 fF
                                                              ``pool_sample``, ``pool_table``,
                                                              ``pool_last``
Reset, status and scan   ``rst_n``, ``scan_en``,              ``err_tag``, ``scan_out``            472 ps   0 ps     5 fF
                         ``scan_in``
=======================  ===================================  ===================================  =======  =======  =====

All inputs, ``clk`` included, are driven by a ``BUFx2_ASAP7_75t_R`` in the
constraints of both modes. In mode ``shift`` all ports have a maximum delay of
5,000 ps, half the 10 ns period, and a minimum delay of 0 ps, with the same
drivers and loads.

In the sign-off of run Layout 5 the closest input path (``pool_ready``) met
setup with +14.5 ps at SS, and the closest output path (``req0_valid``) with
+222.9 ps. Output hold was met with +39.4 ps at FF. Mode ``shift`` met setup
with +4,333 ps at SS, on the path from ``scan_en`` to a clock gate, and hold
with +9.9 ps at FF. Every input but ``clk`` and every output has a ``BUFx2``
(``scan_en`` a ``BUFx4`` ahead of its tree, section 6) at its pin, so the
input capacitance of a port and the drive of an output do not depend on the
logic behind them.

5. Handshakes and reset
=======================

5.1 Index stream
----------------

The sequencer drives index and configuration records in the formats of the
interface specification, section 3. The index records of one bag are
contiguous among the index records and carry one sample and one table.
Reserved bits are driven as 0. Bit 57 of a configuration record is reserved
up to release 1.1 and is the spread bit from release 1.2. A sequencer that
drives it as 0 sees the behaviour of release 1.1. A table that has not been
configured since reset reads every row at address 0 on request port 0.

5.2 Memory fabric
-----------------

The fabric must meet the rules below on both request and return port pairs.
Rule 3 is the tag rule of design review finding DR-12, rule 5 the
return-port rule of finding DR-14, and rule 6, new in release 1.2, the rule
of finding DR-27. The cycle-level behaviour at the ports is given in the
interface specification, sections 4, 5 and 11.

1. Exactly one row is returned for each request that transfers, as nine beats
   on one return port, header first, with the request's tag on every beat.
   Rows on one port are not interleaved.
2. The header of a row transfers after its request has transferred.
3. A tag stays allocated from its request until the block has taken the last
   data beat of its row, and no other row carries it in that time. There are no
   duplicate, retried or stale rows. At most 64 rows are in flight, counting
   rows whose header has returned and whose data beats are still owed. The
   fabric may keep its entry for a tag until the ninth beat transfers, and
   the tag reaches a request port again no earlier than 7 cycles later
   (interface specification, section 11.2).
4. Every row is eventually returned, in any order and after any delay. Valid
   may be low between the beats of a row, and the ready of a request port may
   be held low for any time.
5. Once the header of a row has transferred, the fabric delivers the rest of
   that row on its port independently of the other return port, even while
   that port's ready stays low indefinitely. A single response queue that
   serves both return ports does not meet this rule and can deadlock the
   block.
6. Every address of a table is served on both request ports. From
   release 1.2 a table with spread = 1 requests its even rows on one port and
   its odd rows on the other (interface specification, section 4), so a
   fabric that maps each table to one request port does not meet this rule.

Requests carry 40-bit byte addresses on 8-byte boundaries, so
``req0_addr[2:0]`` and ``req1_addr[2:0]`` are constant 0. The block makes no
assumption about the fabric's address map. A row whose header carries a tag
that is not in flight is taken in full and discarded, and it sets ``err_tag``,
which stays high until reset.

5.3 Pooled output
-----------------

The interaction engine takes the vectors in completion order and tells them
apart by ``pool_sample`` and ``pool_table``. It must raise ``pool_ready``
eventually whenever a vector is waiting. The block is free of deadlock only
under this rule and rules 4 and 5 of section 5.2 (design specification,
section 2.4).

5.4 Reset
---------

``rst_n`` is active low and synchronous to ``clk``. Besides its entry register
it gates the enables of the six register files directly, and both paths are
timed within its external delay of 472 ps. One cycle low is a full reset in
functional operation. After power-up, ``rst_n`` must be low from the first
rising edge of ``clk``, for at least two cycles with ``scan_en`` low. After
scan shift it must be held low for at least two cycles with ``scan_en`` low.
Either way the register-file enables are cleared before they are released
(design specification, section 3). The ready and valid outputs fall in the cycle after
``rst_n`` is first sampled low and rise again as the interface specification
gives in section 10.

A reset of the block alone is not supported (design review finding DR-6). It
would let a row requested before the reset arrive after it with a tag that has
been issued again, and it would leave the rest of a row cut by the reset to be
read as a header. ``err_tag`` does not catch such rows. The table gives the
rule at each interface.

===========================  ===================  ===================================================
Interface                    Neighbour            Rule at a reset of the block
===========================  ===================  ===================================================
Index stream                 sequencer            its side of the index stream is reset by the same
                                                  ``rst_n`` in the same cycle
Memory request and return    fabric               the request and return channels of this tile are
                                                  reset by the same ``rst_n`` in the same cycle
Pooled output                interaction engine   reset with the block, or drops a vector whose beat
                                                  with ``pool_last`` it has not received when reset
                                                  is asserted
===========================  ===================  ===================================================

The pooled-output rule is that of design review finding DR-13. The block
stops sending a vector when reset is asserted, holds ``pool_valid`` low in
reset and starts the next vector at beat 0, and the beats already transferred
are not recalled.

6. Scan
=======

The block has full scan with eight chains. Chain i runs from ``scan_in[i]`` on
the west edge to ``scan_out[i]`` on the east edge. All flip-flops are ASAP7
``SDFH`` scan flip-flops, whose only output is QN, and each stage of a chain
therefore inverts. A pattern leaves a chain of odd length inverted and a chain
of even length as it was shifted in. The register files are not on the chains.
The table gives the chains of run Layout 5.

================  =========  =============================
Chains            Length     Pattern at ``scan_out``
================  =========  =============================
0, 1, 2, 4, 5, 6  1,115      inverted
3, 7              1,116      as shifted in
All eight         8,922
================  =========  =============================

The order of the flip-flops on each chain is given by the chain list that the
flow writes with the clock tree (``scan_chains.txt``), one flip-flop per line
from the ``scan_in`` side. The chains are stitched by clock leaf in eight
horizontal strips, chain 0 at the north. On the final database of run
Layout 5 the order trace of the scan shift check followed each chain of the
netlist from ``scan_in`` to ``scan_out`` flip-flop by flip-flop as listed, and
the shift simulation passed on all eight chains.

Shift runs on ``scan_clk`` at 10 ns (100 MHz) with ``scan_en`` high, and a
capture cycle on the same clock with ``scan_en`` low.

Mode ``func`` holds ``scan_en`` low. Mode ``shift`` leaves it free, so
sign-off times a change of ``scan_en`` against the shift budget of 5 ns, with
its paths to the ``SE`` pins of the scan flip-flops (8,922 in run Layout 5,
8,938 in release 1.2) and the 85 clock gates and to the six register-file
enable gates (design specification, section 5.1). ``scan_en`` passes a ``BUFx4`` at its pin and a buffer tree that
the placement stage builds by halving the loads across the longer side of
their box, down to 128 leaves of 70 or 71 loads. The table gives the tree of
run Layout 5 from ``make scan-enable``, with arrivals counted from the clock
edge at which the change is launched and tree delays from the input of the
pin's buffer.

=========================================  ============  ============
Figure                                     SS            FF
=========================================  ============  ============
Buffer levels from the pin to every load   4             4
Tree delay to the latest ``SE`` pin        375.5 ps      291.8 ps
Tree delay to the earliest ``SE`` pin      233.1 ps      143.5 ps
Latest arrival, 5,000 ps input delay       5,774.3 ps    5,515.1 ps
Earliest arrival, 0 ps input delay         574.3 ps      337.4 ps
Setup slack from ``scan_en``               +4,329.6 ps   +4,536.0 ps
Hold slack from ``scan_en``                +167.2 ps     +107.1 ps
=========================================  ============  ============

A change of ``scan_en`` must therefore reach the pin within the shift budget,
at most 5 ns after the mean clock arrival of the block, and must not change
before that clock arrival. A change at a falling edge of ``scan_clk``, or
while ``clk`` is stopped, meets both conditions. The register-file enables
are held low while ``scan_en`` is high, and functional operation after shift
begins with the reset of section 5.4.

7. Figures that rest on the register files' typical view
========================================================

The six register files are the kit's ``fakeregfile_128x64`` and
``fakeregfile_64x64`` macros, whose Liberty view is characterized at the
typical corner only (0.70 V, 25 C). The same view serves SS, TT and FF, and a
figure that includes a register-file arc or the register-file power is
therefore an estimate. The table lists the figures of these notes and of the
views that rest on that view.

=========================================================  ==============================================
Figure                                                     Dependence on the typical view
=========================================================  ==============================================
Setup and hold at SS and FF on register-file paths         register-file clock-to-output and setup times
                                                           are typical values with a larger derate
Liberty arcs of ``rst_n``                                  ``rst_n`` gates the register-file enables
                                                           directly, and its checks include those pins
Power and static IR drop (section 3)                       53.1 mW of the 69.5 mW is the register files'
                                                           Liberty power, and the worst drop lies at the
                                                           tag-table register file
=========================================================  ==============================================

Each register-file output is registered before further logic. The
register-file inputs come straight from flip-flops or constants, except the
two enables, which pass only the gate with ``scan_en`` and ``rst_n`` (design
specification, section 3). The constraints of both modes derate the register
files more than the other cells to stand in for the missing corners. The
table gives the derates.

================================  =======  =======  =========================================
Derate                            Early    Late     Applies to
================================  =======  =======  =========================================
Cell delay                        0.95     1.05     all standard cells
Net delay                         0.95     1.05     all nets
Register-file cell delay          0.90     1.10     the six register files, in place of the
                                                    5% cell derate
Register-file timing checks       --       1.10     setup checks of the six register files
================================  =======  =======  =========================================

With these derates a register file has a clock-to-output time of 240 ps and a
setup time of 55 ps (design specification, section 3). The kit's cells take
2.05 times as long at SS as at FF (sign-off of run Layout 3), so a register
file characterized at SS and FF would differ from the typical view by more
than the 10% derate.

8. Routing over the block
=========================

Inside the block, signals route on M2 to M7 and the clock on M4 to M7, and M8
and M9 carry power only. The sign-off of run Layout 5 measured 267 mm of
signal wire, 99 um of it on M7 and none above M7. The abstract obstructs M1
to M9 over the whole width of the block from y = 0.256 um to y = 87.233 um.
The table gives what the parent may place over the block on each layer.

==========  ===========================================  ===========================================
Layers      Block                                        Parent over the block
==========  ===========================================  ===========================================
M1 to M7    signals, clock, rails and power straps       nothing
M8          power straps                                 nothing
M9          power straps and the supply pins             nothing, the pins are reached from above
V9, Pad     not used                                     supply straps and bumps onto the M9 pins
==========  ===========================================  ===========================================

The signal pins are reached from outside the block on M4 and M6, which run
horizontally, at the west and east edges. The block was extracted and signed
off with nothing above M9. Parent signals that cross it on the Pad layer
therefore add coupling that the SPEF and the sign-off of the block do not
include.

9. Release 1.2
==============

Release 1.2 is release 1.1 with ECO 1, spread tables (design specification,
section 10). The ECO is made on the routed final database of run Layout 5,
which keeps its outline, pins, placement, clock tree and power grid, and it
adds 16 flip-flops and their logic in the request steering. The table gives
what changes for the parent.

==============================  =================================  =================================
Item                            Release 1.1 (run Layout 5)         Release 1.2 (ECO 1)
==============================  =================================  =================================
Configuration record, bit 57    reserved, driven 0                 ``spread`` (interface
                                                                   specification, section 3)
Request port of a row           the descriptor's port              port XOR (spread AND row[0])
Ports, pins and pin order       section 2                          unchanged
Abstract outline and pins       193.75 um x 88.29 um, section 2    unchanged
Supply pins and grid            section 3                          unchanged
Scan flip-flops                 8,922                              8,938
Scan chain lengths              1,115 and 1,116                    1,117 and 1,118, each with the
                                                                   parity of release 1.1
Fabric rules                    rules 1 to 5 of section 5.2        rules 1 to 6 of section 5.2
==============================  =================================  =================================

A sequencer that drives bit 57 of every configuration record as 0 sees the
behaviour of release 1.1, and a fabric that meets rules 1 to 5 needs rule 6
only for tables with spread = 1. The pattern at each ``scan_out`` keeps its
inversion, because every chain keeps the parity of its length.

The timing models and every other hand-off view of release 1.2 are written by
``make views`` from the ECO 1 database, and ``make view-check`` compares them
with the sign-off of ECO 1. In run ECO 1 the view check passed on the views
of both databases. The table gives the sign-off figures of the ECO database
beside those of the frozen database, which are those of run Layout 5.

============================================  ===================  ===========================
Figure                                        Run Layout 5         Run ECO 1, ECO database
============================================  ===================  ===========================
Setup WNS, ``func``, SS                       +14.5 ps             +15.9 ps
Hold WNS, both modes, FF                      +9.9 ps              +2.4 ps
Hold WNS, ``func``, SS                        +34.1 ps             +15.8 ps
Clock latency and skew, SS                    349 ps, 67 ps        350 ps, 67 ps
Port skew, larger of the two modes            38.1 ps              38.2 ps
Power, workload                               69.4 mW              69.4 mW
Static IR drop                                1.16%                1.16%
View check, port arcs better than sign-off    none                 none (FF and SS)
============================================  ===================  ===========================

The mean register arrival is the reference of the port budgets (section 4.1),
so the numbers written into the mode SDCs follow it. The other figures of
these notes, the power and IR drop of section 3 among them, are those of run
Layout 5 and are labelled so.

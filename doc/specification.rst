=====================================
Mazaruni-EBP design specification
=====================================

1. Design
=========

Mazaruni-EBP (block ``ebp``) is the embedding-bag gather and pooling tile of
the recommendation inference accelerator. The accelerator carries 32 tiles.
Embedding tables are sharded by whole tables, so each tile pools the bags of
its own tables locally and only pooled vectors go to the all-to-all exchange
(Accelerating Recommender Systems via Hardware scale-in, Section IV). Pooling
is the sum pooling of Accelerating Recommender Systems via Hardware scale-in,
Section III. Row accesses are assumed to have no temporal reuse, as in the
performance model of the same paper (Section V), so the tile has no row cache.

The tile takes index records from the sequencer on its west edge and reads
int8 embedding rows from memory over two request ports and two return ports,
also on the west edge. Each row is dequantized with its FP16 scale, the rows
of a bag are summed in FP32, the bag's bias sum is added, and the pooled
64-element vector leaves the east edge in BF16 towards the interaction engine.
The ports, record formats and ordering rules are given in the interface
specification (``interface.rst``). System rules for the fabric, the sequencer
and reset are given in the integration notes (``integration.rst``).

The block is one level, hardened flat on ASAP7 with one clock of 943 ps
(1.06 GHz). About 50,000 placed cells and six SRAM macros fit one flat run,
and a single clock leaves no crossing to isolate, so no level below ``ebp`` is
planned. The top module, the sign-off configuration and the specification's
limits are all named ``ebp``.

The lane count ``LANES`` in ``ebp_pkg`` sizes the dequantize, accumulate and
drain datapath. It is planned at 8. Only 4 and 8 divide both a beat of eight
elements and a buffer word of two elements, so elaboration fails for any other
value. The value is chosen after the first synthesis (section 8.7).

2. Units and the row pipeline
=============================

2.1 Units
---------

The design is divided into the units below, one module per file, listed in
data-flow order from west to east. Every unit and macro is at full size from
the first synthesis.

=====================  ===========================  =====================================================
Unit                   Module                       Function
=====================  ===========================  =====================================================
Index front end        ``ebp_index_frontend``       skid buffer, 128-record queue in the index-queue
                                                    macro, prefetch of the queue head
Request steering       ``ebp_request_steer``        record decode, 16 descriptors, slot and tag
                                                    allocation, address calculation, request issue
Tag tracker            ``ebp_tag_tracker``          64-tag in-flight map, tag-table macro (tag to slot)
Return arbiter         ``ebp_return_arbiter``       two skid buffers, row-granular round robin, header
                                                    decode, tag lookup and release
Dequantize lane        ``ebp_dequant_lane``         int8 times FP16 scale, exact FP32 product
                                                    (``LANES`` instances)
Accumulate lane        ``ebp_accumulate_lane``      FP32 read-modify-write of the pooling buffers
                                                    (``LANES`` instances)
Pooling buffer         ``ebp_pool_buffer``          four pooling macros, word address slot x 8 + beat
Bag tracker            ``ebp_bag_tracker``          16 slots holding sample, table, outstanding rows,
                                                    closed flag, first-row flag and FP32 bias sum
Drain                  ``ebp_drain``                bias add and BF16 rounding per lane, output FIFO,
                                                    pooled output port
Common                 ``ebp_fp32_add``             pipelined FP32 adder
Common                 ``ebp_ram_128x64``,          macro wrappers
                       ``ebp_ram_64x64``
Common                 ``ebp_clock_gate``           clock-gate wrapper
Common                 ``ebp_pkg``                  parameters and record layouts
=====================  ===========================  =====================================================

2.2 Row pipeline
----------------

A row arrives as a header beat followed by eight data beats on one return
port. The table below counts cycles from the cycle in which the header beat is
in the return port's input register (cycle 0). Data beat k (1 to 8) is in that
register in cycle k. The table is for 8 lanes.

+--------------+------------------------------+--------------+--------------------------------+
| Header cycle | Header beat                  | Beat k cycle | Data beat k                    |
+==============+==============================+==============+================================+
| 0            | port input register          | k            | port input register            |
+--------------+------------------------------+--------------+--------------------------------+
| 1            | arbiter register, tag-table  | k+1          | arbiter register               |
|              | read issued                  |              |                                |
+--------------+------------------------------+--------------+--------------------------------+
| 2            | slot number from tag table   | k+2          | dequantize stage 1             |
+--------------+------------------------------+--------------+--------------------------------+
| 3            | slot state read, first and   | k+3          | FP32 product, pooling-buffer   |
|              | final flags, count decrement |              | read issued                    |
+--------------+------------------------------+--------------+--------------------------------+
| 4 to 7       | bias-sum addition, result    | k+4 to k+7   | buffer data, FP32 addition,    |
|              | ready by cycle 8             |              | write-back                     |
+--------------+------------------------------+--------------+--------------------------------+
|                                             | k+8 to k+11  | final row only: bias addition, |
|                                             |              | BF16 rounding, output FIFO     |
+                                             +--------------+--------------------------------+
|                                             | k+12         | pooled beat k-1 leaves east    |
+---------------------------------------------+--------------+--------------------------------+

At 4 lanes each data beat spends two cycles in every lane stage, and each of
those cycles reads and writes whole words of two of the four pooling macros.
A row then occupies the lanes for 17 cycles.

Stages may move in the RTL as long as the read-to-write distance of
section 2.3, the latency bound of section 8.3 and the FIFO depth rule of
section 8.2 still hold.

2.3 Pipeline rules
------------------

One row at a time goes to the lanes, so rows reach the lanes at least
64/``LANES`` + 1 cycles apart. Each accumulator word is read once per row and
written back at most 5 cycles later, so a word is never read while an earlier
write to it is pending, and a macro never sees a read and a write of one
address in one cycle. No forwarding path is needed. The RTL asserts the
read-to-write distance.

The first row of a bag to return adds its products to +0.0 in place of the
buffer data, and its bias to +0.0 in place of the slot's bias sum. The
pooling buffers therefore need no clearing and no reset sweep.

A row is final when its slot is closed and the row takes the outstanding count
from 1 to 0. The slot table has one update point per cycle, which merges an
issue (count plus one, closed on bag end) with a header (count minus one). The
final test uses the merged count, so an issue in the same cycle as a header
keeps that header from being final.

The drain streams. The sums of the final row pass straight from the
accumulate adders to the bias adders and the BF16 rounding, and the pooling
buffers are never read to drain a bag. A read-based drain would need eight read
cycles of buffers that are busy 8 cycles in 9 and would cut the throughput of
short bags.

The final row carries its own drain context down the pipeline with its beats.
The sample and table are taken from the slot in cycle 3, and the bias sum is
taken from the output of the bias-sum adder, which already includes the final
row's own bias. The final row writes no bias sum back, and the slot can be
given to a new bag from cycle 4. Final rows can start 9 cycles apart and a drain
lasts about 17 cycles, so two final rows can be in the drain at once and no
single capture register may stand in for the carried context.

The lanes start a final row only when 8 output FIFO entries are free, counting
entries reserved by final rows still in the pipeline. A reservation is held
from the final test until the row's last pooled beat leaves east. The FIFO
depth that follows from this loop is derived in section 8.2.

The steering issues at most one request per cycle, in stream order. It stalls
at the queue head when it lacks a free tag, a free slot for a new bag, or a
free output register on the port named by the record's descriptor. No
dependency runs from a request back to a return, so the block cannot deadlock
while the fabric returns every row and ``pool_ready`` is eventually high.

3. Memories
===========

The six macros are the ASAP7 platform's fake register files, each behind a
wrapper. The table lists them.

=====================================  ======================  ============  ==========================================
Instance                               Master                  Words x bits  Use
=====================================  ======================  ============  ==========================================
``u_index_queue_ram``                  ``fakeregfile_128x64``  128 x 64      index queue
``u_pool_ram0`` to ``u_pool_ram3``     ``fakeregfile_128x64``  128 x 64      pooling buffers, two FP32 elements a word
``u_tag_ram``                          ``fakeregfile_64x64``   64 x 64       tag to slot
=====================================  ======================  ============  ==========================================

The pooling buffers hold 16 slots of 64 FP32 elements, which is exactly
4 x 128 x 64 bits. The word address is slot x 8 + beat. Macro m holds
elements 2m and 2m+1 of every beat. At 8 lanes lane i uses macro i/2. At
4 lanes lane i uses macro i/2 in the first cycle of a beat and macro i/2 + 2
in the second.

The tag table is written when a tag is issued and read when the tag's header
is looked up. A header whose tag is not in flight does not read the tag table,
because the issue of that same tag could be writing the word in that cycle.

Each wrapper (``ebp_ram_128x64``, ``ebp_ram_64x64``) holds the read and write
enables low while ``scan_en`` is high and while the block is in reset, so
shifting never reads and writes one address in one cycle. Functional operation
after shift starts with a reset. Macro contents are undefined after reset and
are never read before they are written.

The platform's shipped Verilog model does not match the macro's LEF pins, so
the project uses its own simulation model. That model reads on the rising edge
with one cycle of latency. It drives X on the read data in the cycle after a
cycle without read enable, and it drives X and stops the testbench with an
error for a read and a write of one address in one cycle, which the design
never does.

The macros' Liberty view is characterized at the typical corner only
(0.70 V, 25 C). Sign-off therefore derates the macro arcs by 10%, which gives
a clock-to-output time of 240 ps and a setup time of 55 ps. Every macro output
is registered before further logic, and every macro input is driven by a
flip-flop placed next to the macro. Figures that rest on this typical-only
view are estimates. The macros have no GDS and are black boxes in DRC and LVS.

4. Arithmetic
=============

Floating point follows IEEE 754 with round to nearest even (RNE). For a bag
whose rows 1 to n are passed by the return arbiter in that order, element e
(0 to 63) of the pooled vector is computed as follows.

1. The FP16 scale s(r) and bias b(r) of row r are decoded exactly, including
   subnormals, infinities and NaNs.
2. The product p(r,e) = s(r) x q(r,e) of the int8 element q(r,e) and the scale
   is formed exactly in FP32.
3. The product sum P(e) starts from +0.0 and adds p(1,e) to p(n,e) in order,
   with each addition rounded to FP32 by RNE.
4. The bias sum B starts from +0.0 and adds b(1) to b(n) in the same order,
   with each addition rounded to FP32 by RNE.
5. The FP32 sum P(e) + B is rounded by RNE, and that result is rounded to
   BF16 by RNE.

The product is exact because an int8 magnitude has at most 8 significant bits
and an FP16 significand 11. Every product and every bias is a multiple of
2^-24, so no FP32 sum becomes subnormal and the FP32 adders need no subnormal
path. Because every sum starts from +0.0 under RNE, a zero result is always
+0.0 (0x0000).

A NaN or infinity in a scale or a bias propagates as IEEE 754 defines (for
example, an infinite scale times a zero element gives a NaN). Every NaN result
leaves as the canonical BF16 NaN 0x7FC0, whatever its sign and payload.
Infinities leave as 0x7F80 and 0xFF80.

Accumulation follows the arbiter's order, which is the return order. The
results therefore match the reference model exactly when the model sums in
that order, and within FP32 rounding otherwise. The bound used by the
testbench for the second case is given in the interface specification.

5. Clocking and reset
=====================

5.1 Clocks and modes
--------------------

The one clock enters at port ``clk``. The block has two modes, set by
``scan_en``, and one clock definition per mode on the same port. The table
gives the names used by the constraints and by the specification's limits.

=======================  ==================  ==========================================
Item                     Name                Value
=======================  ==================  ==========================================
Level                    ``ebp``             flat
Functional mode          ``func``            ``scan_en`` = 0
Shift mode               ``shift``           ``scan_en`` = 1
Functional clock         ``core_clk``        943 ps on ``clk``, mode ``func``
Shift clock              ``scan_clk``        10 ns on ``clk``, mode ``shift``
Uncertainty              both clocks         setup 28 ps, hold 8 ps
Setup corner             ASAP7 SS            0.63 V, 100 C, 5% OCV
Hold corners             ASAP7 SS and FF     FF at 0.77 V, 0 C, 5% OCV
Typical corner           ASAP7 TT            0.70 V, 25 C, power and IR drop
=======================  ==================  ==========================================

There are no asynchronous clocks and no clock-domain crossings. Port budgets
are derived in section 8.1.

5.2 Reset
---------

``rst_n`` is active low and synchronous to ``clk``. The block has one clock
domain, so a reset of that domain is a reset of the whole block. ``rst_n`` is
registered at entry, and the flow builds the tree that fans the registered
reset out. One cycle of ``rst_n`` low resets every register.

Reset empties the index queue and the skid buffers, frees every tag and slot,
clears the 16 descriptors, the error flag and the output FIFO, and holds every
ready and valid output low. Macro contents are not cleared (section 3).

The ready and valid output flip-flops (``idx_ready``, ``req0_valid``,
``req1_valid``, ``ret0_ready``, ``ret1_ready``, ``pool_valid``) take ``rst_n``
as sampled at the port, not the registered reset. If ``rst_n`` is low in
cycle t, these outputs are low from cycle t+1. They stay low until the
registered internal reset has ended. A transfer completed in cycle t is
discarded by the reset, so no port accepts a transfer while the logic behind
it is in reset. The cycle-exact rules at the ports are in the interface
specification.

Every clock gate is enabled while the internal reset is active, so the reset
reaches every gated register, including the descriptors and the slot table.

A reset of the block alone with rows in flight would let stale rows reach
reused tags and would break the framing of a row cut by the reset. ``rst_n``
therefore also resets the fabric's request and return channels of this tile
and the sequencer's side of the index stream. The integration notes state this
as a system rule.

6. Test
=======

The block has full scan. Every flip-flop is an ASAP7 ``SDFH`` scan flip-flop.
Its only output is QN, so each stage of a chain inverts, and a pattern shifted
through a chain of N flip-flops comes out inverted when N is odd.

Eight chains run from ``scan_in[7:0]`` on the west edge to ``scan_out[7:0]`` on
the east edge, ordered by placement from west to east. The RTL declares the
scan ports and ties ``scan_out`` low, and the flow replaces the flip-flops and
stitches the chains. Shift runs at 100 MHz (``scan_clk``) in mode ``shift``.

Clock gates are ASAP7 ``ICG`` cells behind ``ebp_clock_gate``, with the test
enable (``SE``) on ``scan_en`` so that every gated register shifts. The gates
sit on the descriptors, the slot table, the output FIFO and the lane pipeline
registers, enabled by their valid signals and forced on in reset.

The stock ASAP7 platform lists ``SDF*`` and ``ICG*`` as dont-use cells. The
generated platform set-up must release exactly the ``SDFH`` and ``ICG``
cells that this section names and keep every other stock entry.

In shift mode the macro enables are held low (section 3). Functional
operation after shift starts with a reset.

7. Floorplan
============

7.1 Outline and bands
---------------------

The outline is a rectangle of about 2.2:1 with the long axis from west to
east, sized for 54% starting utilization and fixed at RTL freeze (section 8.5).
Utilization counts standard cells and macros against the core area.

The floorplan follows the data flow in three bands across the long axis. Each
band is sized by its own cell and macro area so that all three start at the
core's utilization (section 8.6). The table gives the content of each band.

=======  ===============================================================================
Band     Content
=======  ===============================================================================
West     port registers and skid buffers, index front end with the index-queue macro
         near the index pins, request steering and address pipeline near the request
         pins, tag tracker with the tag-table macro and the return arbiter near the
         return pins, bag tracker at the east side of the band
Middle   the four pooling macros as a 2 x 2 group, the dequantize and accumulate lanes
         at the macro pins
East     bias adders, BF16 rounding, output FIFO and pooled output port
=======  ===============================================================================

The bag tracker is placed in the west band because its single update point
merges issues from the steering and headers from the arbiter, both of which
sit in the west band.

7.2 Macro placement
-------------------

All signal pins of a ``fakeregfile`` macro are on M4 along one short side,
which faces west in orientation R0. The table gives the placement of each
macro.

=======================  =======  ===========================  ===========
Instance                 Band     Position                     Orientation
=======================  =======  ===========================  ===========
``u_index_queue_ram``    West     north, behind the index      MY
                                  port registers
``u_tag_ram``            West     south, behind the return     MY
                                  port registers
``u_pool_ram0``          Middle   group, west column, north    R0
``u_pool_ram1``          Middle   group, west column, south    R0
``u_pool_ram2``          Middle   group, east column, north    MY
``u_pool_ram3``          Middle   group, east column, south    MY
=======================  =======  ===========================  ===========

The pooling group stands back to back, with the pins of the west column facing
west and those of the east column facing east. At 8 lanes, lanes 0 to 3 sit
west of the group at macros 0 and 1, and lanes 4 to 7 sit east of it at
macros 2 and 3. The group is 67.2 um tall, which leaves about 20 um of the
87 um core height for the channels above and below it. The two west-band
macros face east, towards the steering and the arbiter that read them, and
their write registers sit on that side too. Each macro carries a placement
halo that the floorplan script sets.

7.3 Pin plan
------------

Signal pins are placed on M4 and M6, which run horizontally along the west and
east edges. The table gives the order of the ports along each edge.

=======  ========================================================================  ======
Edge     Ports, north to south                                                     Pins
=======  ========================================================================  ======
West     ``idx_*``, ``req0_*``, ``req1_*``, ``clk``, ``rst_n``, ``scan_en``,       317
         ``scan_in``, ``ret0_*``, ``ret1_*``
East     ``pool_*``, ``err_tag``, ``scan_out``                                     160
=======  ========================================================================  ======

The west edge carries 317 pins over about 87 um, an average pitch of 0.27 um,
which is more than five M4 tracks (0.048 um) per pin before M6 is used. No pin
is placed on the north or south edge.

7.4 Layers and power grid
-------------------------

Signals route on M2 to M7, and M1 carries only cell pins. M8 and M9 carry power
only. The table gives the power grid by layer.

=========  ================================================================
Layer      Use
=========  ================================================================
M1, M2     rails along the standard-cell rows
M5, M6     straps over cells and macros, reaching the macros' M4 supply pins
M7, M8     straps
M9         straps and the block's supply pins
=========  ================================================================

Static IR drop stays within 3% of the supply on each rail (VDD and VSS), which
is 21 mV at the typical corner. The analysis adds 3 mW for each macro, 18 mW
in all. In a hierarchy the drops of the levels add, so this 3% is the block's
share and the parent's grid takes its own share of the system budget.

8. Derived sizes and margins
============================

8.1 Port budgets
----------------

Every output is driven by a flip-flop, and every input is captured by a
flip-flop after at most a few gates. The internal time of a port path is
943 ps less the external delay less 28 ps of setup uncertainty. The last
column divides that time by 1.05 for the 5% OCV derate on the data path. The
table gives the budgets in mode ``func``.

=========================  ==========  ==========  ===========  ================
Interface                  Ports       External    Internal     After 5% OCV
=========================  ==========  ==========  ===========  ================
Index stream               ``idx_*``   380 ps      535 ps       about 510 ps
Memory request             ``req*``    500 ps      415 ps       about 395 ps
Row return                 ``ret*``    500 ps      415 ps       about 395 ps
Pooled output              ``pool_*``  425 ps      490 ps       about 465 ps
Other ports                            472 ps      443 ps       about 420 ps
Register to register                   0 ps        915 ps       about 870 ps
=========================  ==========  ==========  ===========  ================

The other ports are ``rst_n``, ``err_tag``, ``scan_en``, ``scan_in`` and
``scan_out``, which take half the period. In mode ``shift`` every port has
5 ns, half the 10 ns shift period, which leaves 4,972 ps inside.

A pipelined FP32 adder needs two or three stages at SS within about 870 ps,
and so does the address multiplier (32 x 13 bits). SLVT cells are held to at
most 32% of the cells, so critical paths are met by pipelining rather than by
threshold voltage.

8.2 Output FIFO depth
---------------------

A final row reserves 8 FIFO entries at its final test and holds them until its
last pooled beat leaves east. Let L be the number of cycles from one
reservation to the first final test that can count those entries as free
again. Back-to-back single-row bags make a final test every 9 cycles, so
ceil(L/9) reservations are outstanding at once, and sustaining 9 cycles a row
while ``pool_ready`` stays high needs

    depth = 8 x ceil(L / 9) entries.

With the pipeline of section 2.2 the reservation is made in cycle 3 and the
last beat leaves in cycle 20, so the entries count as free in cycle 21 and L is
18. The design allows about 21 cycles for three-stage adders, a registered credit
and transport stages across the long axis. The FIFO has 24 entries, which
covers loops up to 27 cycles. A deeper pipeline between the final test and the
east port needs a deeper FIFO by this rule. At 4 lanes final rows are 17
cycles apart and the rule divides by 17, so 24 entries cover loops up to
51 cycles.

8.3 Latency
-----------

Latency is counted from the cycle in which the last beat of a bag's final row
is transferred at a return port to the cycle in which the first beat of the
pooled vector is presented with ``pool_valid`` high, without contention and
with ``pool_ready`` high. The specification's bound is 17 cycles.

By the pipeline of section 2.2 the last data beat is transferred in cycle 7
and pooled beat 0, made from data beat 1, leaves in cycle 13. The planned
latency is therefore 6 cycles, and the 11 cycles of slack may be spent on
transport stages across the long axis within the FIFO rule of section 8.2. At
4 lanes the data beats arrive at half rate while the first pooled beat still
depends only on data beat 1, so the latency is shorter. The testbench measures
the figure (``bench_latency_cycles``).

8.4 Throughput
--------------

A row occupies the lanes for one header cycle and 64/``LANES`` data cycles, so
the block accepts one row every 64/``LANES`` + 1 cycles. That is 9 cycles at
8 lanes and 17 at 4. The testbench measures ``bench_row_cycles`` on back-to-back
single-row bags, and the specification's goal ``row_cycles_over_plan``
requires (``bench_row_cycles`` - 1) x ``bench_lanes`` - 64 to be at most 0.

8.5 Area and outline
--------------------

The area estimate counts scan flip-flops at 0.3645 um2 (``SDFHx1``, 1.35 um x
0.27 um) and other cells at about 0.10 um2. The macros add 5 x 280.9 um2 for
the 128 x 64 macros and 234.1 um2 for the 64 x 64 macro, about 1,640 um2. The
core area is the sum divided by the starting utilization of 0.54, and the
outline follows from the 2.2:1 aspect ratio as height = sqrt(area / 2.2) and
width = 2.2 x height, rounded to whole rows (0.27 um) and sites (0.054 um).

The estimate made before synthesis is given in the table. Its counts include
the buffer line of section 8.7.

=============================  ============  ==============
Item                           Count         Area (um2)
=============================  ============  ==============
Scan flip-flops                about 8,700   about 3,170
Other cells                    about 41,300  about 4,130
Macros                         6             about 1,640
Total                                        about 8,940
Core at 54%                                  about 16,500
Outline at 2.2:1                             190 um x 87 um
=============================  ============  ==============

These figures are estimates. The first synthesis replaces them, and the
outline is fixed at RTL freeze from the synthesized cell area and the macro
area. Because the estimate includes about 450 um2 of hold, clock tree and
repair buffers that the synthesized netlist does not yet contain, a floorplan
drawn on the estimated outline would start near 51%.

8.6 Band sizing
---------------

Each band's length along the long axis is the core length times the band's
share of the total content area, where content is the band's cell area plus
its macro area. Every band then starts at the core utilization. The table gives
the estimate at 8 lanes, using the cell budget of section 8.7 at the estimate's
mean of about 0.146 um2 per cell and sharing the buffer line in proportion to
cell count.

=======  =============  ==========  ============  ==========  ===========
Band     Cells          Cell area   Macro area    Share       Length
=======  =============  ==========  ============  ==========  ===========
West     about 11,000   1,600 um2   515 um2       about 24%   about 45 um
Middle   about 18,700   2,730 um2   1,124 um2     about 43%   about 82 um
East     about 20,300   2,970 um2   0             about 33%   about 63 um
=======  =============  ==========  ============  ==========  ===========

At RTL freeze the bands are re-sized from the synthesized area of each unit.
Equal thirds of the same core would start the middle band near 70% and the
west band near 39%, and the growth from scan, clock tree and repair buffers
would then fall mostly on the middle band.

8.7 Cell budget
---------------

The planned cells are given by unit at 8 lanes. The table includes a line for
the hold, clock tree and repair buffers that the flow adds after synthesis.

=====================================  ========
Unit                                   Cells
=====================================  ========
Dequantize and accumulate lanes        17,000
Drain, bias adders and BF16 rounding   12,000
Output FIFO (24 entries)               6,500
Steering, descriptors and address      4,000
Bag tracker                            3,500
Tag tracker, arbiter, front end        2,500
Hold, clock tree and repair buffers    4,500
Total                                  50,000
=====================================  ========

These counts are estimates. ``LANES`` is chosen from 4 and 8 as the value
whose synthesized cell count plus the buffer line comes nearest 50,000 placed
cells. No logic is added to reach a size.

9. Sign-off
===========

The design is signed off by the installed ``signoff`` command with the
configuration ``signoff/ebp.toml``, which includes the specification's limits
in ``signoff/ebp.limits.toml``. The command judges the testbench on RTL and
netlists, coverage and mutants, equivalence, timing in both modes at the slow
and fast corners with extracted parasitics, port budgets, electrical limits,
placement, routing, the power grid, static IR drop, DRC and LVS, and the goals
of sections 8.3 and 8.4.

The project's own scripts cover the targets that the command does not
measure. The table lists them.

===============================  ===========================================================
Check                            Pass condition
===============================  ===========================================================
Scan shift simulation            a pattern shifts through every chain of the stitched
                                 netlist with the macro models, with the inversion of
                                 section 6 and no macro error
Four-state simulation (Icarus)   no control output is unknown after reset
SLVT share                       SLVT cells are at most 32% of the cells
Core utilization                 the floorplan starts at 54% on the frozen outline
Clock insertion delay and skew   reported for each corner, and the register-level
                                 effect is judged by the setup and hold checks
===============================  ===========================================================

Until the block signs off, each miss stands in ``signoff/pending`` with its
figure and cause.

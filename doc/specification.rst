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
specification, sections 1 to 11. System rules for the fabric, the sequencer
and reset are given in the integration notes, section 5.

The block is one level, hardened flat on ASAP7 with one clock of 943 ps
(1.06 GHz). Its first placement holds 53,488 instances and six SRAM macros in
one flat run, and a single clock leaves no crossing to isolate, so no level
below ``ebp`` is planned. The top module, the sign-off configuration and the
specification's limits are all named ``ebp``.

The lane count ``LANES`` in ``ebp_pkg`` sizes the dequantize, accumulate and
drain datapath, and it is set to 4. Only 4 and 8 divide both a beat of eight
elements and a buffer word of two elements. Any other value sizes the lane
arrays at zero, so elaboration fails. The value was chosen from the first
synthesis at both counts (section 8.7). At 4 lanes the block accepts one row
every 17 cycles.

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
Index front end        ``ebp_index_frontend``       input register, 128-record queue in the index-queue
                                                    macro, two-entry prefetch of the queue head
Request steering       ``ebp_request_steer``        record decode, 16 descriptors, port choice, slot
                                                    and tag allocation, three-stage address pipeline,
                                                    two request registers per port
Tag tracker            ``ebp_tag_tracker``          64-tag allocation and in-flight maps, tag-table
                                                    macro (tag to slot)
Return arbiter         ``ebp_return_arbiter``       two-entry skid buffer per port, row-granular round
                                                    robin, output credit check, header decode
Accumulate lane        ``ebp_accumulate_lane``      element delay, dequantizer and FP32 adder of one
                                                    lane (``LANES`` instances)
Dequantize lane        ``ebp_dequant_lane``         int8 times FP16 scale, exact FP32 product (one in
                                                    each accumulate lane, one as the bias converter)
Pooling buffer         ``ebp_pool_buffer``          four pooling macros, word address slot x 8 + beat,
                                                    beat stages and lane controls
Bag tracker            ``ebp_bag_tracker``          16 slots holding sample, table, outstanding rows,
                                                    closed flag, first-row flag and FP32 bias sum,
                                                    final-row test, bias pipeline
Drain                  ``ebp_drain``                two drain contexts, bias add and BF16 rounding per
                                                    lane, output FIFO with its identity queue, output
                                                    credits, pooled output port
Common                 ``ebp_fp32_add``             three-stage FP32 adder
Common                 ``ebp_ram_128x64``,          macro wrappers
                       ``ebp_ram_64x64``
Common                 ``ebp_clock_gate``           clock-gate wrapper
Common                 ``ebp_pkg``                  parameters and record layouts
=====================  ===========================  =====================================================

2.2 Row pipeline
----------------

A row arrives as a header beat followed by eight data beats on one return
port. Cycles are counted from the cycle in which the header beat is at the
head of the return port's skid buffer, the port input register (cycle 0).
The table gives the steps of the header beat.

========  ===================================================================
Cycle     Header beat
========  ===================================================================
0         port input register, round-robin grant, check for 8 free output
          credits, tag lookup in the in-flight map
1         arbiter register, tag-table read, FP16 bias captured
2         tag-table data, bias converted to FP32 by a dequantizer with
          element 1
3         slot number, merged slot update (issue plus one, header minus
          one), first and final flags, slot freed if final, sample and
          table written to a drain context, scale passed to the lanes
4 to 7    bias-sum addition, written back to the slot in cycle 7, or to the
          drain context if the row is final
========  ===================================================================

Data beat k (1 to 8) is in the port input register in cycle k when the beats
arrive without gaps. The table gives its steps at 8 lanes.

========  ===================================================================
Cycle     Data beat k
========  ===================================================================
k         port input register
k+1       arbiter register
k+2       element delay
k+3       pooling-buffer read enable and address registered
k+4       buffer read, element into the dequantizer
k+5       buffer data registered
k+6       product and buffer word into the adder (+0.0 in place of the
          buffer word for the first row of a bag)
k+9       sum written back, 5 cycles after the read, or passed to the bias
          adders for a final row
k+12      bias-add result rounded to BF16 and written to the output FIFO
k+14      pooled beat k-1 valid at the east port
========  ===================================================================

At 4 lanes each data beat stays two cycles in the arbiter register, four
elements a cycle, and each half passes the stages of the table one cycle
after the other. The first half reads and writes pooling macros 0 and 1, and
the second half macros 2 and 3. Beat k is in the arbiter register in cycles
2k and 2k+1 when the beats arrive without gaps. The drain writes the output
FIFO with the second half, so pooled beat k-1 is valid in cycle 2k+14. A row
then occupies the lanes for 17 cycles.

Stages may move in the RTL as long as the read-to-write distance of
section 2.3, the latency bound of section 8.3 and the FIFO depth rule of
section 8.2 still hold.

2.3 Pipeline rules
------------------

One row at a time goes to the lanes, so rows reach the lanes at least
64/``LANES`` + 1 cycles apart. Each accumulator word is read once per row and
written back 5 cycles later, so a word is never read while an earlier write to
it is pending, and a macro never sees a read and a write of one address in one
cycle. No forwarding path is needed. The RTL asserts the read-to-write
distance.

The first row of a bag reads nothing and adds its products to +0.0 in place
of the buffer data, and its bias to +0.0 in place of the slot's bias sum. A
final row writes nothing back. The pooling buffers therefore need no clearing
and no reset sweep.

A row is final when its slot is closed and the row takes the outstanding count
from 1 to 0. The slot table has one update point per cycle, which merges an
issue (count plus one, closed on bag end) with a header (count minus one). The
final test uses the merged count, so an issue in the same cycle as a header
keeps that header from being final.

Every row waits at the arbiter until 8 output credits are free, because its
finality is known only in cycle 3. The grant takes the 8 credits. A row found
not final gives them back, and they count again from cycle 5. A final row
holds them until its pooled beats leave east, one credit returning with each
beat. A row whose header carries an idle tag waits for the credits like any
row but takes none. There are 24 credits, one for each output FIFO entry, and
the depth that follows from this loop is derived in section 8.2.

The drain streams. The sums of the final row pass straight from the
accumulate adders to the bias adders and the BF16 rounding, and the pooling
buffers are never read to drain a bag. A read-based drain would need eight read
cycles of buffers that are busy 8 cycles in 9 and would cut the throughput of
short bags.

The drain has two context registers, each holding a sample, a table and a
bias sum. Final rows take them in turn, and each final row carries the 1-bit
index of its context down the pipeline with its beats. The sample and table
are written from the slot in cycle 3. The bias sum is written in cycle 7 from
the output of the bias-sum adder, which already includes the final row's own
bias, and the final row writes no bias sum back to the slot. The slot is freed
in cycle 3 and can take a new bag from cycle 4.

The east port does not read the contexts. When the first elements of a vector
(beat 0, or its first half at 4 lanes) leave the BF16 rounding, the drain
copies the sample and table from the context that the row carries into a
four-entry identity queue. The output register loads ``pool_sample`` and
``pool_table`` from the head of that queue with every beat, and the head
advances as beat 7 is loaded. With ``pool_ready`` low across three
back-to-back final rows, the third row writes context 0 while the first
vector's beats still wait in the output FIFO, and those beats keep their own
sample and table. The queue depth is derived in section 8.2.

Rows pass the arbiter one at a time, at least 64/``LANES`` + 1 cycles apart.
A context is in use from cycle 3 of its final row until the bias operand of
the row's last beat is taken, in cycle 16 at 8 lanes and cycle 24 at 4 lanes,
so at most two final rows hold a context at once. The next final row that
uses the same context passes the arbiter at least 18 cycles later (34 at
4 lanes) and writes it in its own cycle 3, after the first row has finished
with it. At 8 lanes a single capture register would be overwritten while the
previous final row is still draining, because the next final row writes it in
the first row's cycle 12, one cycle before the identity copy. At 4 lanes a
single register would still hold, with no cycle to spare: the next final row
writes its bias sum in the cycle in which the first row reads its last bias
operand. The two contexts keep a margin at both lane counts.

The steering issues at most one request every two cycles, in stream order,
so the tag choice and the slot table both show an issue before the next one
and neither needs a bypass. It stalls at the queue head when it lacks a free
tag, a free slot for a new bag, or room on the head record's port. That port
is the one named by the record's descriptor, and in release 1.2 a table's
spread bit sends its odd rows to the other port (section 10.2). Each request
port holds two requests, in its output register and a skid register, and a
request counts against its port from its issue until it transfers, so the
three address stages never stall.

2.4 Tags and return arbitration
-------------------------------

The tag tracker keeps two maps of the 64 tags. A tag is allocated from its
issue until the return arbiter takes the last data beat of its row, and the
steering issues the lowest tag that is not allocated. A tag is in flight from
the load of its request into a port's output register until its row's header
is looked up in cycle 0, and only a header whose tag is in flight starts a
live row (interface specification, section 11.7). The tag table is written at
issue and read in cycle 1. The tag is released at the end of the cycle in
which the arbiter takes beat 8, which is cycle 8 at 8 lanes and cycle 15 at
4 lanes when the beats arrive without gaps, so the next issue of the tag and
its table write always come after the read.

The tag is held to the end of the row because the fabric may keep its entry
for a tag until the row's last beat has transferred. A tag released at the
header could be issued again while eight beats of its row were still owed,
and a 65th row could be put in flight. The earliest cycle in which a released
tag reaches a request port again is given in the interface specification,
section 11.2.

The return arbiter grants one row at a time. At a row boundary it grants a
port whose skid buffer holds a header, the port not granted last when both do,
once 8 output credits are free. A grant that waits for output credits is
decided in the cycle in which they are free, among the ports that then hold a
header. The granted port keeps the arbiter until the
row's eighth data beat has been taken, even while its valid is low, and that
take releases the row's tag. At 8 lanes the next grant can be made in the
cycle after that take. At 4 lanes beat 8 is still in the arbiter register for
its second half in the cycle after the take, and a grant in that cycle would
load the next header over it. The arbiter therefore makes no grant while its
register holds the first half of a data beat, and the row boundary is the
cycle in which the register holds the second half of beat 8, two cycles after
the take. When the beats arrive without gaps, the next grant comes at the
earliest 64/``LANES`` + 1 cycles after the previous one, in cycle 9 at 8 lanes
and cycle 17 at 4 lanes. A row whose header carried an idle tag is passed
through and discarded at one beat a cycle at both lane counts, and its end
releases no tag. The data beats of a granted row need no credits and wait on
nothing in the block, so a granted row always ends once its beats arrive.

The block cannot deadlock while the fabric returns every row, delivers the
rest of each row independently of the other return port once its header has
transferred, and ``pool_ready`` is eventually high (integration notes,
sections 5.2 and 5.3). The argument covers the dependencies below.

1. A return never waits for a request. The return ports' ready depends only
   on the skid buffers and the arbiter.
2. A request waits for returns only through tags and slots. A tag is released
   by the last beat of its row and a slot by the header of its bag's final
   row, and both rows were issued before the waiting request.
3. A new row waits for output credits, which come back as pooled beats leave
   with ``pool_ready`` high.
4. The two return ports wait for each other. While one port holds the
   arbiter, the other port's skid buffer fills after two beats and its ready
   stays low until the held row has ended. The held row ends without help
   from the block, so the stalled port is released as long as the fabric
   does not make that row's beats wait for it. A fabric that serves both
   ports from one shared response queue closes this loop and can deadlock
   (interface specification, section 11.4).

3. Memories
===========

The six macros are the ASAP7 platform's fake register files, each behind a
wrapper. The table lists them by wrapper instance. The macro itself is
``u_macro`` inside each wrapper.

================================================  ======================  ============  ==========================================
Wrapper instance                                  Master                  Words x bits  Use
================================================  ======================  ============  ==========================================
``u_index_frontend/u_index_queue_ram``            ``fakeregfile_128x64``  128 x 64      index queue
``u_pool_buffer/g_macro[0..3].u_pool_ram``        ``fakeregfile_128x64``  128 x 64      pooling buffers, two FP32 elements a word
``u_tag_tracker/u_tag_ram``                       ``fakeregfile_64x64``   64 x 64       tag to slot
================================================  ======================  ============  ==========================================

The pooling buffers hold 16 slots of 64 FP32 elements, which is exactly
4 x 128 x 64 bits. The word address is slot x 8 + beat. Macro m holds
elements 2m and 2m+1 of every beat. At 8 lanes lane i uses macro i/2. At
4 lanes lane i uses macro i/2 in the first cycle of a beat and macro i/2 + 2
in the second.

The tag table is written when a tag is issued and read when the tag's header
is looked up. A header whose tag is not in flight does not read the tag table,
because the issue of that same tag could be writing the word in that cycle.

Each wrapper (``ebp_ram_128x64``, ``ebp_ram_64x64``) gates the read and write
enables with ``scan_en`` and with the ``rst_n`` port, so both enables are low
while ``scan_en`` is high or ``rst_n`` is low. The gate is combinational, so
a flip-flop state left by shifting or by power-up can never make a read and a
write of one address before reset has acted, in gate-level simulation as well.
The flip-flops that drive the enables are cleared by the registered reset at
the end of the second cycle of ``rst_n`` low with ``scan_en`` low. The gate
acts only while ``rst_n`` is low, so after power-up ``rst_n`` must be low from
the first rising edge of ``clk``. After power-up and after shift it must stay
low for at least two such cycles, because after a one-cycle reset those
flip-flops would hold for one cycle a value computed from the state before
it. Functional operation
after shift starts with such a reset. Macro contents are
undefined after reset and are never read before they are written
(section 2.3).

The platform's shipped Verilog model does not match the macro's LEF pins, so
the project uses its own simulation model. That model reads on the rising edge
with one cycle of latency. It drives X on the read data in the cycle after a
cycle without read enable, and it drives X and stops the testbench with an
error for a read and a write of one address in one cycle, which the design
never does.

The macros' Liberty view is characterized at the typical corner only
(0.70 V, 25 C). Sign-off therefore derates the macro arcs by 10%, which gives
a clock-to-output time of 240 ps and a setup time of 55 ps. Every macro output
is registered before further logic. The macro inputs other than the two
enables come straight from flip-flops or constants, and the enables pass only
the gate described above. Figures that rest on this typical-only view are
estimates. The macros have no GDS and are black boxes in DRC and LVS.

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
2^-24, so every nonzero FP32 sum is at least 2^-24 in magnitude and none is
subnormal. The FP32 adder relies on this. It reads an exponent of 0 as zero
and flushes results below the normal range to zero, with no subnormal path.
The reference model has full IEEE 754 subnormal arithmetic, and the two agree
on every value the block can produce. Because every sum starts from +0.0
under RNE, a zero result is always +0.0 (0x0000).

A NaN or infinity in a scale or a bias propagates as IEEE 754 defines (for
example, an infinite scale times a zero element gives a NaN). Every NaN result
leaves as the canonical BF16 NaN 0x7FC0, whatever its sign and payload.
Infinities leave as 0x7F80 and 0xFF80.

Accumulation follows the arbiter's order, which is the return order. The
results therefore match the reference model exactly when the model sums in
that order, and within FP32 rounding otherwise. The bound used by the
testbench for the second case is given in the interface specification,
section 6.

5. Clocking and reset
=====================

5.1 Clocks and modes
--------------------

The one clock enters at port ``clk``. The block has two modes and one clock
definition per mode on the same port. Mode ``func`` holds ``scan_en`` low.
Mode ``shift`` covers test, in which a tester shifts and captures at
``scan_clk`` and changes ``scan_en`` between the two, so ``scan_en`` is left
free there. The table gives the names used by the constraints and by the
specification's limits.

=======================  ==================  ==========================================
Item                     Name                Value
=======================  ==================  ==========================================
Level                    ``ebp``             flat
Functional mode          ``func``            ``scan_en`` = 0
Shift mode               ``shift``           ``scan_en`` free, shift and capture
Functional clock         ``core_clk``        943 ps on ``clk``, mode ``func``
Shift clock              ``scan_clk``        10 ns on ``clk``, mode ``shift``
Uncertainty              both clocks         setup 28 ps, hold 8 ps
Setup corner             ASAP7 SS            0.63 V, 100 C, 5% OCV
Hold corners             ASAP7 SS and FF     FF at 0.77 V, 0 C, 5% OCV
Typical corner           ASAP7 TT            0.70 V, 25 C, power and IR drop
=======================  ==================  ==========================================

There are no asynchronous clocks and no clock-domain crossings. Port budgets
are derived in section 8.1.

Before release 1.1 mode ``shift`` held ``scan_en`` high by case analysis, so
that no mode timed a change of it. Leaving it free adds the paths in the
table to mode ``shift``, all at the 10 ns of ``scan_clk`` with the shift port
budget of 5 ns. Each is a path that a tester exercises. It drives every port
with the shift budget, and the cycle that follows a change of ``scan_en`` is
a capture or a shift cycle of the same clock.

=====================================  =============================================================
Paths added to mode ``shift``          Why the check is correct
=====================================  =============================================================
``scan_en`` to the ``SE`` pins of the  ``scan_en`` changes after the last shift edge and must settle
scan flip-flops (8,922 in run          before the capture edge, and must not reach the flip-flops
Layout 5, 8,938 in release 1.2)        before the hold time of the edge at which it changes
``scan_en`` to the ``SE`` pins of the  the gates open with ``scan_en`` high, and the change must meet
85 clock gates                         the gate's latch like any enable
``scan_en`` to the six register-file   the enables are gated by ``scan_en`` (section 3), so a change
enable gates                           reaches the register-file enable pins in one cycle
Register to register through ``D``     the capture cycle runs the functional logic at ``scan_clk``
Ports to registers and registers to    the tester applies and observes the functional ports in the
ports                                  capture cycle, with the shift budget
Gated clocks with functional enables   with ``scan_en`` low the gates follow their enables, and their
                                       enable checks and gated registers are timed as in ``func``
=====================================  =============================================================

The clock tree is built from the LVT buffers, with the register-file clock
pins on the register tree. The clock tree is routed on M4 to M7, and its wires
are estimated with M5's resistance and capacitance until they are routed. The table gives its targets,
which the clock report checks on the routed database. Insertion is the mean
arrival at the register clock pins, skew is their spread, and the macro
offset is the mean arrival at the macro clock pins less that of the
registers. Run Layout 2 gave 397 ps, 62 ps and 4 ps at SS after global
route, and 221 ps, 48 ps and 4 ps at FF, so the targets leave about 50 ps of
insertion and 12 to 18 ps of skew.

=====================  ==========  ==========
Figure                 SS          FF
=====================  ==========  ==========
Insertion delay        450 ps      --
Skew                   80 ps       60 ps
Macro offset           20 ps       20 ps
=====================  ==========  ==========

On the final database of run Layout 5, with its extraction, the clock report
measured 374.5 ps of insertion, 71.1 ps of skew and a macro offset of
-9.7 ps at SS, and 212.1 ps, 52.2 ps and -9.1 ps at FF.

5.2 Reset
---------

``rst_n`` is active low and synchronous to ``clk``. The block has one clock
domain, so a reset of that domain is a reset of the whole block. ``rst_n`` is
registered at entry, and the flow builds the tree that fans the registered
reset out. One cycle of ``rst_n`` low is a full reset.

Reset empties the index queue and the skid buffers, frees every tag and slot,
clears the 16 descriptors (with their spread bits in release 1.2,
section 10.2), the error flag, the output FIFO and its identity queue,
restores the 24 output credits, and holds every ready and valid output low.
Datapath registers are not reset and are never used before they are
written. The data outputs (``pool_data``, ``pool_sample``, ``pool_table``,
``req0_addr``, ``req0_tag``, ``req1_addr``, ``req1_tag``) are not reset
either, while every ready and valid output, ``pool_last`` and ``err_tag`` are.
Macro contents are not cleared (section 3).

The ready and valid output flip-flops (``idx_ready``, ``req0_valid``,
``req1_valid``, ``ret0_ready``, ``ret1_ready``, ``pool_valid``) take ``rst_n``
as sampled at the port as well as the registered reset. If ``rst_n`` is low in
cycle t, these outputs are low from cycle t+1. They stay low until the
registered internal reset has ended. A transfer completed in cycle t is
discarded by the reset, so no port accepts a transfer while the logic behind
it is in reset. The cycle-exact rules at the ports are in the interface
specification, section 10. The macro enables are gated by the ``rst_n`` port
itself (section 3).

Every clock gate is enabled while the internal reset is active, so the reset
reaches every gated register, including the descriptors and the slot table.

A pooled vector that is leaving the east port when ``rst_n`` falls is cut.
``pool_valid`` falls with the other valid outputs and stays low through the
reset, ``pool_last`` is 0 from the second cycle of reset, and the output FIFO and its beat count are
cleared, so the first vector after reset starts at beat 0. The beats already
transferred are not recalled. The interaction engine must therefore either be
reset with the tile or drop a vector whose ``pool_last`` it has not received
when reset is asserted (integration notes, section 5.4).

A reset of the block alone with rows in flight would let stale rows reach
reused tags and would break the framing of a row cut by the reset. ``rst_n``
therefore also resets the fabric's request and return channels of this tile
and the sequencer's side of the index stream. The integration notes state this
as a system rule in section 5.4.

6. Test
=======

The block has full scan. Every flip-flop is an ASAP7 ``SDFH`` scan flip-flop.
Its only output is QN, so each stage of a chain inverts, and a pattern shifted
through a chain of N flip-flops comes out inverted when N is odd.

The RTL declares the scan ports and ties ``scan_out`` low. The floorplan stage
replaces every ``DFFHQN`` of the synthesized netlist with the ``SDFH`` of the
same drive by a database edit, with ``SE`` on ``scan_en`` (8,922 flip-flops
in run Layout 5). After global placement the flow cuts the core into eight
horizontal strips, chain 0 at the north, and stitches each strip from west to
east, from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge.
The clock tree stage stitches the chains again by clock leaf in the same
strips, so that linked flip-flops see little skew (integration notes,
section 6). The chains hold 1,115 or 1,116 flip-flops in run Layout 5, and
ECO 1 adds two to each (section 10.4). Shift runs at 100 MHz (``scan_clk``) in
mode ``shift``.

Clock gates are ASAP7 ``ICGx1`` cells instantiated behind ``ebp_clock_gate``,
with the test enable (``SE``) on ``scan_en`` so that every gated register
shifts. Each gate is enabled by its valid or write signal and forced on while
the internal reset is active. The table lists the gates at 4 lanes.

==========================================  =====
Gated registers                             Gates
==========================================  =====
Table descriptors                           16
Slot sample and table                       16
Slot bias sums                              16
Bias pipeline of the bag tracker            1
Lane pipelines, one per lane                4
Pooling-buffer read-data registers          4
Drain contexts (identity and bias sum)      4
Drain bias adders                           1
Output FIFO words                           23
Total                                       85
==========================================  =====

The stock ASAP7 platform lists ``*x1p*``, ``*xp*``, ``SDF*`` and ``ICG*`` as
dont-use cells. The generated platform set-up keeps every stock entry and adds
``DFFHQx4``, ``DFFLQx4``, ``DFFLQN*``, ``DFFASRHQN*``, ``DHLx*`` and ``DLLx*``.
The dont-use list does not stop a cell instantiated in the RTL or placed by a
database edit, so the ``ICGx1`` gates and the ``SDFH`` flip-flops need no
release from it. The set-up lists the Vt flavours LVT and then RVT and leaves
SLVT out.

In shift mode the macro enables are held low (section 3). Functional
operation after shift starts with a reset.

In run Layout 5 ``scan_en`` drove 9,013 loads, which are the ``SE`` pins of
the 8,922 flip-flops and the 85 clock gates and six inverters of the
register-file enable gates. ECO 1 adds the 16 spread flip-flops on existing
leaves, 9,029 loads in all (section 10.4). The placement stage buffers the
net by design before repair. The loads are halved across the longer side of
their bounding box until each leaf holds at most 72, which gave 128 leaves of
70 or 71 loads in run Layout 5. A ``BUFx12f`` drives each leaf
from the centre of its loads, a ``BUFx16f`` each group of 16 leaves (the
first three halvings), and a ``BUFx16f`` root the eight groups, behind the
``BUFx4`` at the pin. Every load is therefore four buffers from the pin.
Before release 1.1 repair buffered the net for slew and load alone and strung
19 ``BUFx24`` in a chain, 2.7 ns long at SS in run Layout 4. In run Layout 5
the tree's delay from the pin buffer to the latest load was 375.5 ps at SS
and 291.8 ps at FF. Mode ``shift`` times a change of ``scan_en`` (section
5.1), and ``make scan-enable`` holds the tree's own delay to the limits of
section 9.

7. Floorplan
============

7.1 Outline and bands
---------------------

The outline is a rectangle with the long axis from west to east. The die is
193.75 um x 88.29 um (17,106 um2), a ratio of 2.19, and the core, inset by
1.08 um on every side, is 191.59 um x 86.13 um (16,502 um2, run Layout 2).
The core starts at 54.0% utilization, counting standard cells at the area of
their scan flip-flops and macros against the core area. The outline is
derived in section 8.5.

The RTL is frozen at commit 2205abb, and the outline above is frozen with it.
Since the freeze the flow settings hold the die, the core, the band edges and
the macro origins as fixed numbers, so that a later synthesis cannot move
them, and the floorplan stage reports the starting utilization that they give
on the current netlist (54.0% in runs Layout 4 and Layout 5). The floorplan check fails on
any other die, core or macro origin. After the freeze, an RTL change needs a
reason from a report, a review or a failing test. ECO 1 (section 10) changes
the RTL after the freeze on the frozen final database, which keeps the
outline, the placement of every frozen cell and the clock tree.

The floorplan follows the data flow in three bands across the long axis. Each
band is sized by its own cell and macro area so that all three start at the
core's utilization (section 8.6). The table gives the extent and content of
each band in run Layout 2.

=======  ================  ========================================================================
Band     x (um)            Content
=======  ================  ========================================================================
West     1.08 to 44.58     port registers and skid buffers, index front end with the index-queue
                           macro near the index pins, request steering and address pipeline near
                           the request pins, tag tracker with the tag-table macro and the return
                           arbiter near the return pins
Middle   44.58 to 131.16   the four pooling macros in two columns, the accumulate lanes and the
                           pooling-buffer logic in the channel between them, the bag tracker
East     131.16 to 192.67  drain contexts, bias adders, BF16 rounding, output FIFO and pooled
                           output port
=======  ================  ========================================================================

The bag tracker is counted in the middle band when the bands are sized,
because the row slot, flags and context index that it computes go to the
pooling buffer and on to the drain. Its placement is not constrained. The lane
channel of section 7.2 is sized without it, so the free area of the middle
band outside the channel lies mostly in two strips about 65 um apart, west of
the west macro column and east of the east column, and neither holds the bag
tracker's 1,075 um2 alone. Placement spreads it freely. In run Layout 5
its cells lay from x = 29.2 um to 134.6 um, with a standard deviation of
26.4 um about x = 83.7 um, and its paths kept +95.9 ps after placement and
+36.2 ps on the final database with the flow's timer, against block WNS of
+20.7 ps and +11.7 ps (Layout 4 gave +35.8 ps against +3.6 ps). No placement region is set for it, because none of its
paths comes near the closest ones.

7.2 Macro placement
-------------------

Both ``fakeregfile`` masters are 8.36 um wide, and they are 33.6 um
(128 x 64) and 28.0 um (64 x 64) tall. All of their signal pins are on M4
along the west edge in orientation R0, which is one of the two long sides. A
macro whose pins face east is therefore placed in MY. The table gives the
frozen placement of each macro, derived below in run Layout 2, with its
lower-left corner in die coordinates.

==============================  =======  =========================  ================  ===========  ====
Macro of wrapper                Band     Position                   Origin (um)       Orientation  Pins
==============================  =======  =========================  ================  ===========  ====
``u_index_queue_ram``           West     north                      18.576, 51.840    MY           east
``u_tag_ram``                   West     south                      18.576, 2.160     MY           east
``g_macro[0].u_pool_ram``       Middle   west column, north         57.456, 51.840    MY           east
``g_macro[1].u_pool_ram``       Middle   west column, south         57.456, 2.160     MY           east
``g_macro[2].u_pool_ram``       Middle   east column, north         109.728, 51.840   R0           west
``g_macro[3].u_pool_ram``       Middle   east column, south         109.728, 2.160    R0           west
==============================  =======  =========================  ================  ===========  ====

The pooling macros stand in two columns that face each other across a lane
channel of 43.9 um. At 4 lanes every lane reads and writes two of the four
macros, one in each column (section 3), so the lanes and the pooling-buffer
logic sit in the channel between the pins. The channel is sized from the area
of that logic at the starting utilization plus both keep-outs. In run
Layout 2 the lanes and the pooling buffer take 1,828 um2 at scan area, which
at 54% over the core height of 86.13 um needs 39.3 um, or 43.6 um with both
2.16 um keep-outs. The origins are rounded outwards to the 0.432 um grid
about the centre of the middle band, which leaves 43.9 um between the columns
(65.82 um to 109.73 um). The macros of each column stand at the north and
south core edges, 16.1 um apart. The north macros end 1.77 um short of the
core's north edge, because their origins are rounded down to the 2.16 um grid.

The two west-band macros face east, towards the steering and the arbiter that
read them, and their write registers sit on that side too. They stand 17.5 um
from the core's west edge, which leaves a channel for the port registers whose
rows stay long enough to take taps. Each macro has a 2.16 um keep-out, clipped
to the core, that the floorplan script sets. Macro origins lie on a 0.432 um
grid in x and a 2.16 um grid in y, and are fixed numbers in the flow settings
since the freeze.

7.3 Pin plan
------------

Signal pins are placed on M4 and M6, alternating between the two layers, which
run horizontally along the west and east edges. The table gives the order of
the ports along each edge.

=======  ========================================================================  ======
Edge     Ports, north to south                                                     Pins
=======  ========================================================================  ======
West     ``idx_*``, ``req0_*``, ``req1_*``, ``clk``, ``rst_n``, ``scan_en``,       317
         ``scan_in``, ``ret0_*``, ``ret1_*``
East     ``pool_*``, ``err_tag``, ``scan_out``                                     160
=======  ========================================================================  ======

The west edge carries 317 pins over about 86 um, an average pitch of 0.27 um,
which is more than five M4 tracks (0.048 um) per pin before M6 is used. No pin
is placed on the north or south edge.

7.4 Layers and power grid
-------------------------

Signals route on M2 to M7 and the clock on M4 to M7, and M1 carries only cell
pins. M8 and M9 carry power only. The table gives the power grid by layer.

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

The FP32 adder has three stages, and so has the address calculation (a
32 x 13-bit multiply and the base add), to fit about 870 ps at SS. The
platform set-up leaves SLVT out (section 6), so the SLVT share is 0% against
the specification's cap of 32%, and critical paths are met by pipelining
rather than by threshold voltage. After placement the closest port path runs
from ``req0_ready`` into the tag tracker's in-flight map with 16.2 ps of slack
(run record Placement 1).

Every input but the clock and every output has a buffer at its pin, so that
the block's input capacitance and output drive do not depend on the logic
behind them. The placement stage inserts them (``BUFx2`` in LVT, and a
``BUFx4`` on ``scan_en`` ahead of its tree, section 6) before its repair, so
that repair and the clock tree see them, and setup repair runs without buffer removal from then on so that
they stay. Runs Layout 4 and Layout 5 placed 476 port buffers. In run Layout 3 the buffers
of the six handshake inputs were added by an ECO on the routed database, and
cost 22 ps on placement estimates there.

8.2 Output FIFO depth
---------------------

Every row takes 8 credits at its grant in cycle 0, and a final row holds them
until its pooled beats leave east (section 2.3). Let L be the number of cycles
from a grant to the first grant that can count the final row's credits as free
again, and R = 64/``LANES`` + 1 the spacing of back-to-back single-row bags.
Then ceil(L/R) reservations are outstanding at once, and sustaining one row
every R cycles while ``pool_ready`` stays high needs

    depth = 8 x ceil(L / R) entries.

At 8 lanes the last pooled beat, from data beat 8, is valid east in cycle 22,
and its credit counts from cycle 23. L is then 23 and R is 9, which needs 24
entries. The FIFO has 24 entries, a 23-word array and the output register,
which covers loops up to 27 cycles at 8 lanes. At 4 lanes the last beat
leaves in cycle 30, so L is 31 and R is 17, which needs 16 entries, and the
24 entries cover loops up to 51 cycles. A deeper pipeline between the grant
and the east port needs a deeper FIFO by this rule.

The sample and table of the vectors waiting in the FIFO are held in the
identity queue of section 2.3. A vector holds an entry from the rounding of
its first elements until its beat 7 is loaded into the output register, and
in all that time it also holds the credit of beat 7, which returns only when
that beat leaves east. Vectors leave whole and in order, so only the vector at
the output can have returned some of its credits, and every other vector with
an entry still holds all 8. With n vectors holding entries at least
8(n - 1) + 1 of the 24 credits are held, so n is at most 3. Four entries, with
2-bit pointers, therefore never wrap onto an entry still in use.

8.3 Latency
-----------

Latency is counted from the cycle in which the last beat of a bag's final row
is transferred at a return port to the cycle in which the first beat of the
pooled vector is presented with ``pool_valid`` high, without contention and
with ``pool_ready`` high. The specification's bound is 17 cycles.

At 4 lanes the first pooled beat is valid in cycle 16 (section 2.2). Once the
two-entry skid buffer is full, the return port takes a beat every two cycles,
so the last data beat of a row sent without gaps transfers in cycle 12 and the
latency is 4 cycles. The testbench measures the same figure
(``bench_latency_cycles`` = 4, ``+test=workload``, sign-off run
``--only design,bench``). At 8 lanes the last beat would transfer in cycle 7
and the first pooled beat leave in cycle 15, a latency of 8 cycles.

8.4 Throughput
--------------

A row occupies the lanes for one header cycle and 64/``LANES`` data cycles, so
the block accepts one row every 64/``LANES`` + 1 cycles. That is 9 cycles at
8 lanes and 17 at 4. The testbench measures ``bench_row_cycles`` = 17 and
``bench_lanes`` = 4 on back-to-back single-row bags (``+test=workload``,
sign-off run ``--only design,bench``). The specification's goal
``row_cycles_over_plan`` requires (``bench_row_cycles`` - 1) x
``bench_lanes`` - 64 to be at most 0, and it is 0.

8.5 Area and outline
--------------------

The outline is derived from the synthesis of run Layout 2 at ``LANES`` = 4,
which includes the RTL changes of commits dff10bc and 2205abb. Flip-flops are
counted at the area of the ``SDFH`` scan flip-flop that replaces them before
placement. The table gives the figures.

=======================================  ==========  ====================
Item                                     Count       Area (um2)
=======================================  ==========  ====================
Standard cells                           50,250      6,622.2
Flip-flops among them                    8,922
Clock gates among them                   85
Standard cells, flip-flops as ``SDFH``               7,272.6
Macros                                   6           1,638.6
Content                                              8,911.2
Core at 54%                                          16,502
=======================================  ==========  ====================

The core area is the content divided by the starting utilization of 0.54,
which is 16,502.2 um2. With a 1.08 um margin on every side and the die at the
2.2:1 aspect ratio, the core would be 86.02 um high. The height is rounded to
the nearest whole row (319 rows of 0.27 um, 86.13 um), and the width, the core
area over that height, to the nearest whole site (3,548 sites of 0.054 um,
191.59 um). This gives the core of 191.59 um x 86.13 um (16,501.8 um2, 54.0%)
and the die of 193.75 um x 88.29 um in section 7.1. The rounding leaves the
die ratio at 2.19. The content does not include the tap, hold, clock-tree and
repair cells that the flow adds after synthesis, so utilization rises through
the flow (54.2% after placement and 57.0% after the clock tree in run
Layout 5).

This derivation was made once, at the freeze. The flow settings now hold the
die (193.75 um x 88.29 um), the core (1.08 um to 192.672 um by 1.08 um to
87.21 um) and the band edges as fixed numbers, and the sign-off limits hold
the die area between 17,000 and 17,110 um2 and the ratio between 2.15 and
2.25.

8.6 Band sizing
---------------

Each band's length along the long axis is its content divided by the starting
utilization and the core height. A band's content is the cell area of its
units, flip-flops at scan area, plus its macro area, and the 1.1 um2 of logic
at the top level is divided among the bands in proportion. Every band then
starts at 54.0%. The table gives the bands of run Layout 2 at ``LANES`` = 4
and their utilization after placement, counted by cell centre.

=======  ===================================  ===========  ==========  ==========  ==========
Band     Units                                Content      Length      Start       Placed
=======  ===================================  ===========  ==========  ==========  ==========
West     index front end, request steering,   2,023 um2    43.50 um    54.0%       55.1%
         tag tracker, return arbiter, two
         macros
Middle   four accumulate lanes, pooling       4,027 um2    86.57 um    54.0%       54.4%
         buffer, bag tracker, four macros
East     drain                                2,861 um2    61.51 um    54.0%       54.9%
=======  ===================================  ===========  ==========  ==========  ==========

The band edges were sized so from the netlist of run Layout 2 and are fixed
numbers in the flow settings since the freeze, and the floorplan stage reports
the utilization at which each band starts on the current netlist (54.0% for
every band in runs Layout 4 and Layout 5). Equal thirds of the same core would start the middle band near 73% and
the west band near 37%, and the growth from scan, clock tree and repair
buffers would then fall mostly on the middle band.

8.7 Cell budget
---------------

``LANES`` was chosen from 4 and 8 as the value whose synthesized cell count
plus a line of 4,500 hold, clock-tree and repair buffers comes nearest 50,000
placed cells. The comparison comes from the first synthesis, before the RTL
changes of commits dff10bc and 2205abb, and the table gives its counts at both
values (run records Synthesis 1 and Placement 1).

=================================  ==============  ==============
Figure                             ``LANES`` = 8   ``LANES`` = 4
=================================  ==============  ==============
FP32 adders                        17              9
Synthesized cells                  69,808          51,755
Synthesized cells plus 4,500       74,308          56,255
Placed instances                   70,814          53,488
Flip-flops at placement            10,229          8,916
Cycles per row                     9               17
=================================  ==============  ==============

At 8 lanes the seventeen FP32 adders (one per lane for accumulation, one per
lane for the bias add, one for the bias sum) of about 2,070 cells each made up
half of the cells, so 4 lanes comes nearest 50,000. The table gives the
synthesized cells of each unit at 4 lanes on the current RTL (run Layout 2).

=====================================  ========  ===========
Unit                                   Cells     Flip-flops
=====================================  ========  ===========
Accumulate lanes (4)                   13,144    1,104
Drain                                  18,630    4,091
Bag tracker                            7,452     1,330
Request steering                       6,086     1,258
Return arbiter                         1,867     369
Index front end                        1,127     231
Tag tracker                            1,062     164
Pooling buffer                         870       374
Top level                              12        1
Total                                  50,250    8,922
=====================================  ========  ===========

Run Layout 2 placed 52,214 instances. They are the synthesized cells plus
2,977 tap and end-cap cells, less 1,821 instances removed by the
timing-driven global placement, plus 808 added by the repair before detailed
placement, which buffers the ``scan_en`` tree. Of them, 49,237 are outside
the taps and end caps. The hold, clock-tree and repair buffers of the
clock tree stage are not part of these counts. No logic is added to reach a
size.

8.8 Setup margin per stage
--------------------------

Each stage of the flow may lose some setup WNS at SS in mode ``func`` to the
next, and the flow is planned so that the losses of all stages fit in the
slack that synthesis leaves. The margins are derived from what changes
between the stages, and the table gives them with the losses of run Layout 5.

================  ===========  ==========================================================  ================
Stage             Margin       What the next stage adds                                    Layout 5 loss
================  ===========  ==========================================================  ================
Synthesis         25 ps        ``SDFH`` scan flip-flops in place of the mapped flip-flops  11.9 ps
                               (about 18 ps of clock-to-output and setup on one path)
Floorplan         30 ps        wire load of the placed netlist, partly recovered by        none
                               repair (3% of the period)
Placement         20 ps        propagated clocks with about 60 ps of skew at SS, against   6.1 ps
                               the ideal clock with its 28 ps uncertainty
Clock tree        15 ps        global-route parasitics in place of placement estimates     none
Global route      15 ps        extracted parasitics of the routed wires                    13.6 ps
Detailed route    10 ps        the ECO's repair of what the extraction of the routed       none
                               database still shows, if anything
ECO               10 ps        the sign-off timer on the same extraction, one corner at    (sign-off)
                               a time
================  ===========  ==========================================================  ================

The margins add up to 125 ps, 13% of the 943 ps period. The losses of run
Layout 5 up to sign-off are in the record Setup WNS per stage. Synthesis gives
+27.2 ps at SS with ideal clocks and no wires, so the plan relies on repair to
win back most of each loss. Repair at placement, after the tree and at global
route keeps the margin of its own stage as setup margin (20, 15 and 15 ps),
so that the loss to the next stage is absorbed before it happens. In run
Layout 5 that repair reached +20.7, +14.6 and +15.5 ps, and detailed route
ended at +1.9 ps, 13.6 ps below global route and inside its margin. The ECO
repair found nothing to change on placement estimates, one Vt swap took the
flow's timer to +11.7 ps, and sign-off measured +14.5 ps. The check ``make stage-margins`` reads every stage's summary and
the sign-off report and fails when a loss exceeds its margin (section 9).
ECO 1 runs after the sign-off of release 1.1 as a stage of its own, and its
margins are derived in section 10.7.

9. Sign-off
===========

The design is signed off by the installed ``signoff`` command with the
configuration ``signoff/ebp.toml``, which includes the specification's limits
in ``signoff/ebp.limits.toml``. The command judges the testbench on RTL and
netlists, coverage and mutants, equivalence, timing in both modes at the slow
and fast corners with extracted parasitics, port budgets, electrical limits,
placement, routing, the power grid, static IR drop, DRC and LVS, and the goals
of sections 8.3 and 8.4. ECO 1 is signed off by the same command with a
configuration of its own (section 10.6).

The project's own scripts cover the targets that the command does not
measure. The table lists them.

===============================  ===========================================================
Check                            Pass condition
===============================  ===========================================================
Scan shift simulation            the chain order traced in the netlist from each
                                 ``scan_in`` to its ``scan_out`` equals the chain list,
                                 and a pattern shifts through every chain of the
                                 stitched netlist with the macro models, with the
                                 inversion of section 6 and no macro error
Four-state simulation (Icarus)   no control output is unknown after reset
SLVT share                       SLVT cells are at most 32% of the cells
Floorplan and scan targets       the placed design keeps the outline ratio, the starting
                                 utilization of 54%, the macro orientations and keep-outs,
                                 the pin sides and order, the routing layers and every
                                 flip-flop on one of the eight chains
Clock insertion delay and skew   reported for each corner, and the register-level
                                 effect is judged by the setup and hold checks
Setup margin per stage           the setup WNS lost from each stage to the next, up to the
                                 sign-off run, stays within the margin of section 8.8, and
                                 that lost from the sign-off of release 1.1 to that of
                                 ECO 1 within the margin of section 10.7
Layer RC correlation             with the committed layer RC fit that the flow reads and
                                 the settings of the flow's global-route stage,
                                 estimated and extracted delays of the worst 500 setup
                                 paths agree within 10% for at least 90%, each path's
                                 delay counted from its launching clock pin or input port
Scan enable tree                 the delay of the ``scan_en`` tree from its pin buffer to
                                 any load is at most 600 ps at SS and 400 ps at FF
Hand-off views                   the abstract's size, pin sides and layers follow the
                                 floorplan, the stand-alone mode SDCs agree with the
                                 sign-off run, and no port arc of a timing model is
                                 better than sign-off by more than 0.01 ps
===============================  ===========================================================

The layer RC correlation leaves the launch clock out of each path's delay,
because about a third of a path's arrival is clock and would dilute the error
of the data path. The launch clock and the whole data arrival are reported
beside the judged figure. To measure the check's sensitivity, the resistance
or the capacitance of one layer was scaled in the estimate on the routed
database of run Layout 4 (M3, M2 and M4 carry 90% of the signal wire). That
estimate did not route the database again, because the global router leaves
every net that has wires, and it took the guides that the global-route stage
had stored, which left some pins without a route. The check now removes the
wires in its own session and routes every net again with the settings of the
flow's global-route stage, so the table gives its sensitivity on the stored
guides of Layout 4, not on that route. The table gives the smallest scale
that failed the check.

=====  ================  ===========
Layer  Resistance        Capacitance
=====  ================  ===========
M2     10                1.75
M3     4                 2
M4     4                 2
M5     not failed at 5   5
M6     not failed at 5   5
=====  ================  ===========

No scale below 1, down to 0.33, failed the check, and an error that moves
only the clock tree is not judged. A threefold M3 resistance gave 92.4%
within 10%, so the sign-off faults scale M3 capacitance three times and M3
resistance five times.

The ``scan_en`` tree limits leave 224 ps at SS and 108 ps at FF over the
designed tree of section 6 (run Layout 5) and fail the 19-level buffer chain that repair strung in run
Layout 4 (2,682 ps at SS).

Until the block signs off, each miss stands in ``signoff/pending`` with its
figure and cause.

10. ECO 1, spread tables
========================

10.1 Change
-----------

Release 1.1 requests every row of a table on the one port that the table's
descriptor names. A large table, or one that is read often, therefore loads
one request port and the memory path behind it while the other port can stand
idle. ECO 1 lets a table spread its rows over both request ports, row by row.
Release 1.2 is release 1.1 with ECO 1. The table gives the change at the
ports, which the interface specification states in sections 3, 4 and 9.

================================  ======================  ======================================
Item                              Release 1.1             Release 1.2
================================  ======================  ======================================
Configuration record, bit 57      reserved                ``spread``
Configuration record, bit 56      reserved                reserved
Table descriptor                  base, stride, port      base, stride, port, spread (reset
                                                          value 0)
Request port of an index record   port                    port XOR (spread AND row[0])
================================  ======================  ======================================

Everything else stays as specified. At most one request is issued every two
cycles, in stream order, and the steering stalls at the queue head while the
head record's own port has two requests counted (interface specification,
section 11.1). Tags, slots, returns on either port, accumulation in arbiter
order, throughput, latency and reset do not change. A configuration record
applies to the records behind it, spread included (interface specification,
section 11.3).

The change is made on the routed final database of run Layout 5, which keeps
its placement, its clock tree and the wires of every net that the change does
not touch. Run ECO 1, a clean-checkout run of make signoff, makes the
database of release 1.2. The cell counts of this section come from a
synthesis of the patched RTL with the frozen settings (the trial synthesis),
and the path slacks from the final database of run Layout 5. Three trials on
a copy of that database came before run ECO 1 (run record ECO 1 trials). The
first used an earlier plan, the second an earlier form of the select, and the
third (trial C) the method of this section.

10.2 Logic
----------

The spread bit of table t is a flip-flop of its own, ``g_descriptor[t].spread``
in the request steering. It stands beside the table's 51-bit descriptor word
rather than inside it, so the frozen descriptor flip-flops keep their bit
positions and names. It is on the descriptor's clock gate and is written by
every configuration record for table t. Reset clears it through the gate,
which reset opens (section 5.2). The 16 bits add 16 flip-flops and no clock
gate.

The port of the head record comes from the module ``ebp_port_select``,
instantiated in the request steering as ``u_port_select``:

    port = row_parity ? flipped_port : table_port

Each table's odd-row port, port XOR spread, is formed from the table's own
flip-flops before the head record arrives, and a second 16:1 selection on the
head record's table field picks it beside the existing selection of the port
bit. The result equals port XOR (spread AND row[0]), and the spread term then
adds one gate after its selection. The table gives the select's inputs and
output.

================  ============================================================
Pin               Connection
================  ============================================================
``table_port``    port bit of the head descriptor (``head_descriptor.port``)
``flipped_port``  odd-row port of the head record's table, selected 16:1 by
                  the head record's table field
``row_parity``    bit 0 of the head record's row field
``port``          ``head_port``
================  ============================================================

``head_port`` replaces the descriptor's port bit in the three places that the
table lists.

=======================  ===================================================================
Place                    Use of ``head_port``
=======================  ===================================================================
Port-room check          ``port_reserved[head_port]`` must not be 2, and the check gates
                         ``issue_valid``
Reservation count        the issue counts against the port ``head_port`` (``issue_here``)
Stage-1 port register    ``stage1_port`` loads ``head_port`` and steers the request down
                         the address pipeline to its port
=======================  ===================================================================

The select is a module of its own because the frozen synthesis settings keep
the module hierarchy. The descriptor's port bit therefore stays a net of the
resynthesized netlist, ``head_descriptor[50]``, under the same name as in the
frozen netlist, and the select can be put behind that net on the frozen
layout. In the trial synthesis the select is one AND2 and one AO21.

In the frozen synthesized netlist every path from the 16 descriptor port
flip-flops
reaches the rest of the logic only through ``head_descriptor[50]``, which a
script checks over that netlist. Giving the net's frozen loads the select's
output is therefore the whole change of function. The registers in the table
below and the unit's outputs ``issue_valid`` and ``head_pop`` see ``head_port``
through that net and keep their frozen, repaired logic. ``head_pop`` pops the
index queue, and ``issue_valid`` allocates a tag in the tag tracker.

=======================================  ====  ==========================================
Registers                                Bits  Change of next state
=======================================  ====  ==========================================
``stage1_port``                          1     loads ``head_port``
``stage1_valid``                         1     loads ``issue_valid``
``port_reserved`` of both ports          4     counts issues on ``head_port``
``bag_open``                             1     loads on ``issue_valid``
``bag_issue`` end (1), new (1), slot     26    load on ``issue_valid``
(4), sample (16) and table (4)
Total                                    33
=======================================  ====  ==========================================

On the routed database the net is ``u_request_steer/_01556_``, because repair
removed a synthesis buffer on it. It keeps its name and all its loads, and its
frozen driver, the last gate of the port selection, moves to a new net that
the select reads. Nothing becomes dead, so no cell is removed.

The new logic is found by comparing the request steering of the resynthesized
netlist with that of the frozen synthesized netlist. The added registers are
the 16 spread flip-flops. The new logic is the fan-in cone of their data
inputs and of ``head_port``, cut at registers, unit inputs and named nets that
both netlists have and that the patch leaves unchanged. The table gives its
cells in the trial synthesis.

===============================================================  =====
Cells of the new logic                                           Count
===============================================================  =====
The 16 odd-row ports, their 16:1 selection, the select, and the    67
data inputs of the spread flip-flops
Spread flip-flops                                                  16
Total                                                              83
===============================================================  =====

10.3 Timing
-----------

Every path through the descriptor's port bit gains the select's AO21 after
the port selection. The table gives the closest of these
paths on the final database of run Layout 5, at SS with the flow's timer and
its extraction.

====================================================  ==========
Endpoint                                              Slack
====================================================  ==========
``bag_issue_sample[7]``, through the port bit's       +48.0 ps
inverter
``port_reserved``                                     +109.2 ps
``port_reserved``                                     +146.8 ps
``stage1_port``                                       +329.0 ps
====================================================  ==========

The block's setup WNS may fall to +4.5 ps (section 10.7), so the closest of
these paths has 43.5 ps to spare for the added gate, the added loads and the
detours of the rerouted nets. The 16:1 selection of the odd-row ports also
loads the head record's table bits and ``row[0]``, which feed the existing
descriptor selection and the address pipeline. Those nets stay frozen and
repair cannot buffer them, so their extra delay is judged only by the timing
of the ECO database.

The select adds one gate on both of its sides: after the frozen port
selection, and after the new selection of the odd-row port, which starts
from the same table bits. Each side came within a few ps of the other in
the trials, and no other form of the select was faster from the frozen side
than the AO21 (run record ECO 1 trials, section 6). The repair of section
10.5 therefore swaps the Vt of the new cells and sizes them, and swaps the
Vt of the frozen cells on the paths through the new logic: the cone from the
new cells forward to the registers, macros and ports that they reach, and
backward from their data inputs to the registers that feed them, without the
clock and ``scan_en`` trees (308 frozen cells in trial H). It repairs first
on placement estimates, and then chooses further swaps on the extraction of
the routed ECO database, because the estimates read the new selection's
routed nets better than the extraction (trial H: +15.1 ps on estimates,
-1.6 ps extracted, +12.9 ps after the swaps on the extraction). A Vt swap
keeps the cell's footprint, pins and wires, so it moves nothing.

The frozen, repaired logic is kept because the first trial, which carried the
resynthesized fan-in cones of the 33 registers and both outputs into the
database without repair, lengthened the head record's path through
``issue_valid`` to the tag tracker by about 190 ps.

10.4 Scan, equivalence and test
-------------------------------

The 16 spread flip-flops become ``SDFH`` scan flip-flops like every other
flip-flop (section 6). Each takes ``SE`` from the nearest leaf of the
``scan_en`` tree and its clock from the gated clock net of a frozen flip-flop
of the same descriptor. Two are stitched into each of the eight chains, each
between the two chain neighbours that make the shortest detour. The table
gives the chains before and after the ECO.

================  ===================  ===================  =============================
Chains            Run Layout 5         Release 1.2          Pattern at ``scan_out``
================  ===================  ===================  =============================
0, 1, 2, 4, 5, 6  1,115                1,117                inverted
3, 7              1,116                1,118                as shifted in
All eight         8,922                8,938
================  ===================  ===================  =============================

Every chain keeps the parity of its length, so the pattern at each
``scan_out`` is unchanged (section 6). The chain list is rewritten with the
new flip-flops in their places. ``scan_en`` gains 16 loads on leaves of the
existing tree, 9,029 in all against 9,013 in run Layout 5. The scan shift
check and the ``scan_en`` tree limits of section 9 are applied to the ECO
database with the rewritten chain list.

Each spread flip-flop changes the scan links on both sides of it, 32 links in
all. A link between a flip-flop on a gated descriptor clock and one on
another clock leaf loses hold to the skew between the two. In the trial of this
method such links had down to -25.8 ps before buffering. Repair cannot buffer
ahead of a frozen cell's pin while the frozen cells are held, so the ECO stage
puts ``BUFx2`` RVT delay buffers ahead of each scan input that a changed link
reaches, one at a time, until hold at SS and FF meets 4 ps on placement
estimates. Trial C added 7 of them, ahead of 5 scan inputs.

The sign-off of ECO 1 proves the netlist of the ECO database equivalent to
the resynthesized netlist, and its rtl check compares the final netlist with
the patched RTL, which is the design of its configuration. The testbench runs
on both netlists. The spread flip-flops keep the names that the resynthesis
gives them, and every frozen register keeps its name.

The testbench and the reference model of release 1.1 drive bit 57 of every
configuration record as 0 and hold no spread bit, so on the patched RTL they
show only that nothing changes with spread = 0. Release 1.2 needs bench runs
that compute the port of every request by the rule of the interface
specification, section 4, that set and clear spread between the rows of one
bag and while a port is stalled, and that reset the block with spread set in
every descriptor and then make an access in the first cycle after reset
(the bench run ``test=spread+spreadtoggle+spreadstall+spreadreset``).

10.5 ECO on the database
------------------------

ECO 1 is made by a scripted stage of its own, the ECO 1 stage, on the final
database of run Layout 5, which make rebuilds first, unchanged. No stage of
the frozen flow runs again on the ECO database. The stage takes the steps
below.

1. Resynthesize the patched RTL with the frozen settings, and compare the
   request steering with the frozen synthesized netlist to find the added
   registers and the new logic (section 10.2).
2. Give the frozen loads of ``u_request_steer/_01556_`` the select's output,
   and move the net's frozen driver to a new net that the select reads.
3. Create the new cells, each at the centre of the placed pins it connects
   to. The spread flip-flops are ``SDFH`` scan flip-flops from the start, on
   their descriptors' gated clocks, and are stitched into the chains
   (section 10.4). The chain list is rewritten.
4. Give each new gate its LVT twin. Set every frozen cell and net
   dont-touch, and run ``repair_timing`` on placement estimates with a setup
   margin of 15 ps, restricted to Vt swaps and sizing of the new cells.
   Buffering, cloning or splitting loads can put a new pin on a frozen net
   that the new logic reads, which the dont-touch nets refuse. Then free the
   frozen cells on the paths through the new logic (the cone of section
   10.3) for Vt swaps alone, with the same margin.
5. Put delay buffers ahead of the scan inputs that miss hold (section 10.4).
6. Take all fill out, and legalize the new cells with every frozen cell
   locked. The frozen flow routed the block before its fill went in, so the
   frozen wires are checked without fill.
7. Take the wires off the new and changed nets and route them incrementally,
   by incremental global route and detailed route.
8. Put every frozen fill cell that no new cell covers back under its own name
   and in its own place, and fill the rest of its span with new fill named
   ``ECO1_FILLER_*``. Fill cells that a new cell covers are the displaced
   fill.
9. Check routing, legal placement, antennas and the power grid, extract, and
   write the routed ECO database and its SPEF.
10. Write the stage summary: setup and hold with the flow's timer, the setup
    loss against the frozen database, cells added, removed and swapped,
    displaced fill and nets routed.
11. On the extraction of the routed ECO database, swap the Vt of the new
    cells and of the frozen cells of the cone, aiming at 12 ps of setup
    slack with the flow's timer. The resizer chooses the swaps in a session
    of its own, because its swaps drop the wires of the nets on the cell, and
    a second session makes them directly on the database, as the Vt-swap
    stage of the frozen flow does (section 8). The delay buffers of step 5,
    the registers and the clock and ``scan_en`` trees do not swap.
12. Check routing, legal placement and the power grid again, extract, and
    write the final database, DEF, netlist, SPEF and GDS, with a summary of
    the swaps and the setup loss.

The Vt flavours of an ASAP7 cell share footprint, pins and pin access, so a
swap keeps the cell's place and every wire. The sign-off's comparison with
the frozen database counts a frozen cell that swapped as resized, not as
moved or removed.

10.6 Targets
------------

ECO 1 is signed off by the sign-off command with a configuration of its own,
``ebp_eco1``, which includes the same locked limits as release 1.1 and adds
the goals in the table. The ceilings of ``cells_removed`` and
``nets_rerouted`` are fixed in that configuration before its release run.

===================  =======  ===============================================================
Goal                 Ceiling  Derivation
===================  =======  ===============================================================
``cells_moved``      0        every frozen cell keeps its place, and fill that is put back
                              keeps its name and place
``cells_added``      300      the 83 cells of the new logic in the trial synthesis, with the
                              hold and repair buffers and the rest to spare (90 in trial C)
``cells_removed``    0        no logic is removed, and a frozen cell is at most swapped to
                              another Vt in place, which the command counts as resized. It
                              does not count fill, so the fill cells that the new cells cover
                              (137 in trial C) count as none
``nets_rerouted``    750      the 144 nets that the stage routes again (every net with a pin
                              on a new cell, counted once) and the neighbours that the router
                              moves to fit them, 352 in trial C (496 in all), with half again
                              to spare, below 2% of the block's 52,558 signal nets (1,051)
===================  =======  ===============================================================

The nets that the stage routes are the nets that the new cells drive, among
them ``u_request_steer/_01556_``, and the new net of the port selection's
frozen driver. They also include the frozen nets that the new cells read (the
head record's table, row and spread bits and the reset), the gated clock nets
and ``scan_en`` leaves that gain loads, the scan links that the insertion
splits, and the nets of the hold buffers.

10.7 Margins
------------

Like each stage of section 8.8, the ECO 1 stage has margins that it may lose,
here against the sign-off of release 1.1. The table gives them.

======  ===============  ================================  ====================================
Check   Corner, mode     Sign-off of run Layout 5          ECO 1 may lose
======  ===============  ================================  ====================================
Setup   SS, ``func``     +14.5 ps                          10 ps, leaving at least +4.5 ps
Hold    FF, both         +9.9 ps                           9.9 ps, leaving at least 0 ps
Hold    SS, ``func``     +34.1 ps                          34.1 ps, leaving at least 0 ps
Hold    SS, ``shift``    not recorded                      any, leaving at least 0 ps
======  ===============  ================================  ====================================

The setup margin is that of detailed route and of the ECO stage in
section 8.8, the stages that change only wires or a few cells on a routed
database. ``make eco1-stage-margins`` judges it from the two sign-off reports.
The closest path of release 1.1 runs from ``pool_ready`` into the drain's
output register in the east band, far from the change in the west band, and
no cell on it changes. The block's WNS therefore falls only where the select,
the added loads on the head record's bits or the detours of the rerouted nets
take a path below +14.5 ps. The closest path through the port bit had +48.0 ps
in run Layout 5 (section 10.3). The repair of the new logic keeps 15 ps of
setup margin on placement estimates, and the Vt swaps on the extraction aim
at 12 ps with the flow's timer, which read the closest path of trial C 3.6 ps
better than sign-off. A loss above 10 ps is reported in the summaries of the
ECO 1 stage and of its Vt swaps, and fails the stage-margin check.

Hold must stay at 0 ps or more at FF and SS in both modes. The closest hold
path of release 1.1 runs from the index front end's head entry into the first
stage of the request steering with +9.9 ps at FF. The frozen cones keep their
hold repair, and the spread flip-flops reach registers only through the 16:1
selection and the select. The new short paths are the data inputs of the
spread flip-flops, which take the head record's spread bit through a few
gates, and the 32 changed scan links, which get the delay buffers of
section 10.4. Hold is judged on the ECO database at SS and FF in both modes.

10.8 Comparison with the frozen database
----------------------------------------

The sign-off of ECO 1 compares the ECO database with the final database of
release 1.1. The ports, pins, pin order, outline, placement and clock tree must
be kept, and so must layers M8 and M9, which carry only the power grid. The
clock tree keeps its cells and their places, and the gated clock of each
descriptor gains one clock pin. The comparison counts no added cell and no
fill as a change, no frozen cell is removed or moved, and a frozen cell that
swapped its Vt in place is counted as resized, which the kept items allow, so
the only exception is the one in the table.

=============================================  =================================================
Exception                                      Reason
=============================================  =================================================
``u_request_steer.g_descriptor[*].spread*``    the 16 spread flip-flops, new sinks of their
                                               descriptors' gated clocks
=============================================  =================================================

=====================================
Mazaruni-EBP interface specification
=====================================

1. Ports
========

The ``ebp`` block has one clock, one reset, five stream interfaces, a status
output and the scan ports. Every port is synchronous to ``clk``. Every output
is driven straight from a flip-flop, and every input is captured by a
flip-flop after at most a few gates. The table lists every port with the edge
of the block it is placed on and its external delay in mode ``func``. In mode
``shift`` every port has an external delay of 5 ns.

================  =====  =========  ====  ========  ==========================================
Name              Width  Direction  Edge  External  Description
================  =====  =========  ====  ========  ==========================================
``clk``           1      input      west            clock, 943 ps in ``func``, 10 ns in
                                                    ``shift``
``rst_n``         1      input      west  472 ps    reset, active low, synchronous
``idx_valid``     1      input      west  380 ps    index stream valid
``idx_ready``     1      output     west  380 ps    index stream ready
``idx_data``      64     input      west  380 ps    index or configuration record
``req0_valid``    1      output     west  500 ps    request port 0 valid
``req0_ready``    1      input      west  500 ps    request port 0 ready
``req0_addr``     40     output     west  500 ps    byte address of the row, bits [2:0] zero
``req0_tag``      6      output     west  500 ps    tag of the request
``req1_valid``    1      output     west  500 ps    request port 1 valid
``req1_ready``    1      input      west  500 ps    request port 1 ready
``req1_addr``     40     output     west  500 ps    byte address of the row, bits [2:0] zero
``req1_tag``      6      output     west  500 ps    tag of the request
``ret0_valid``    1      input      west  500 ps    return port 0 valid
``ret0_ready``    1      output     west  500 ps    return port 0 ready
``ret0_data``     64     input      west  500 ps    header beat or data beat of a row
``ret0_tag``      6      input      west  500 ps    tag of the row
``ret1_valid``    1      input      west  500 ps    return port 1 valid
``ret1_ready``    1      output     west  500 ps    return port 1 ready
``ret1_data``     64     input      west  500 ps    header beat or data beat of a row
``ret1_tag``      6      input      west  500 ps    tag of the row
``pool_valid``    1      output     east  425 ps    pooled output valid
``pool_ready``    1      input      east  425 ps    pooled output ready
``pool_data``     128    output     east  425 ps    eight BF16 elements
``pool_sample``   16     output     east  425 ps    sample of the bag
``pool_table``    4      output     east  425 ps    table of the bag
``pool_last``     1      output     east  425 ps    last beat of a pooled vector
``err_tag``       1      output     east  472 ps    a row arrived with an idle tag, held until
                                                    reset
``scan_en``       1      input      west  472 ps    scan shift enable, 0 in ``func``
``scan_in``       8      input      west  472 ps    scan chain inputs
``scan_out``      8      output     east  472 ps    scan chain outputs
================  =====  =========  ====  ========  ==========================================

A cycle is one period of ``clk``. A signal's value in a cycle is the value
sampled at the rising edge that ends the cycle.

2. Stream handshake
===================

The index stream, both request ports, both return ports and the pooled output
use valid and ready. The rules below hold at every one of them.

1. A beat transfers in a cycle in which valid and ready are both high.
2. A source that raises valid holds valid and all of its data signals
   unchanged until the transfer. The block keeps this rule as a source, except
   that reset drops its valid outputs without a transfer (section 10).
3. A source never waits for ready before raising valid. A receiver may wait
   for valid before raising ready.
4. The block's ready and valid outputs come from flip-flops and never depend
   within a cycle on any input. The ready of a receiving port is computed a
   cycle ahead from the room behind it (a two-entry skid buffer at each return
   port, the index queue at the index port), so a beat offered while ready is
   high always has room.
5. Valid may be low between any two beats, including the beats of one row or
   one pooled vector.

3. Index stream
===============

The index stream carries two kinds of record, told apart by bit 63 of
``idx_data``. Both kinds pass through the 128-record index queue in stream
order, and each takes one queue entry. ``idx_ready`` is low while the queue
holds 128 records. The queue's two-entry head holds up to two more, so the
index port takes 128 to 130 records ahead of the steering.

The index record has the fields below.

=======  ===========  =======================================================
Bits     Field        Description
=======  ===========  =======================================================
63       kind         0
62       bag end      1 on the last record of a bag
61:58    table        table number, 0 to 15
57:42    sample       sample number, returned with the pooled vector
41:32    reserved     ignored, driven 0
31:0     row          row number within the table
=======  ===========  =======================================================

The configuration record has the fields below.

=======  ===========  =======================================================
Bits     Field        Description
=======  ===========  =======================================================
63       kind         1
62:59    table        descriptor to rewrite, 0 to 15
58       port         request port, 0 or 1, of every row of the table with
                      spread = 0 and of its even rows with spread = 1
57       spread       1 to spread the table's rows over both request ports
                      by bit 0 of the row (section 4)
56       reserved     ignored, driven 0
55:40    stride       row stride in bytes, bits [42:40] read as 0
39:0     base         base address in bytes, bits [2:0] read as 0
=======  ===========  =======================================================

Bits [2:0] (base) and [42:40] (stride) are ignored and may hold any value;
they read as 0.

The field spread is new in release 1.2. Up to release 1.1 bit 57 was
reserved, so a sequencer that drives it as 0 sees the behaviour of
release 1.1.

A bag is the run of index records from the first index record after a bag end
(or after reset) up to and including the next index record with bag end set.
Every index record is one row of the bag, so a bag has at least one row. The
index records of one bag are contiguous among the index records of the stream
and must carry one sample and one table. Configuration records may stand
between them (section 11.3).

The row address is (base + row x stride) modulo 2^40, using the descriptor of
the record's table. Because bits [2:0] of base and stride read as zero, every
row starts on an 8-byte boundary and bits [2:0] of ``req0_addr`` and
``req1_addr`` are always zero.

4. Memory requests
==================

Each index record becomes one request for one row, with the row address and
a tag. The request port p of the record is computed from the port and spread
fields of its table's descriptor, as it stands for that record
(section 11.3), and from bit 0 of the record's row field, which is bit 0 of
``idx_data``:

    p = port XOR (spread AND row[0])

With spread = 0 every row of the table is requested on the port that the
descriptor names. With spread = 1 the even rows are requested on that port
and the odd rows on the other. The port has no effect on the row address or
on the tag. Release 1.2 adds the spread term. In release 1.1 p is the
descriptor's port alone, which is the case spread = 0.

The rows of a table with spread = 1 are requested on both ports, so the fabric
must serve every address of such a table on both request ports (integration
notes, section 5.2).

The block issues at most one request every two cycles over both ports, in
stream order. Each request port holds up to two requests, in its output
register and a skid register behind it, and a request waits there until it
transfers.

Tags 0 to 63 are common to both request ports. A tag is allocated from the
issue of its request until the return arbiter takes the last data beat of its
row, the ninth beat counting the header, and it is not chosen again before
then (section 11.2). At most 64 rows are therefore outstanding, counting rows
whose header has returned and whose data beats are still owed, and a request
never carries the tag of a row with beats still owed. Which free tag is
chosen is not specified.

Headers are checked against a narrower set, the tags in flight. A tag is in
flight from the cycle its request is loaded into the port's output register
until the header of its row is looked up by the return arbiter (section 11.7).

5. Row returns
==============

A row returns as nine beats on one return port, and every beat carries the
request's tag on ``ret0_tag`` or ``ret1_tag``. A row may return on either port,
whichever port its request used. The block looks up the tag of the header beat
only, and frames the data beats by counting them on that port.

Beat 0 is the header beat, with the fields below.

=======  ===========  =======================================================
Bits     Field        Description
=======  ===========  =======================================================
15:0     scale        FP16 scale of the row
31:16    bias         FP16 bias of the row
63:32    reserved     ignored
=======  ===========  =======================================================

Beats 1 to 8 are data beats. Each holds eight int8 elements in two's
complement. Element j (0 to 7) of beat k is in bits [8j+7:8j] and is element
8(k-1)+j of the row.

The beats of rows on one port are never interleaved. Valid may be low between
beats of a row.

Once the header of a row has transferred, the remaining eight beats of that
row must be delivered on its port independently of the other return port,
also while the other port's ready stays low for any length of time. The
return arbiter keeps one port from a row's header to its ninth beat, so the
other port's ready can fall in the middle of a row and rise only when that
row has ended (section 11.4).

6. Pooled output
================

A pooled vector leaves as eight beats, beat 0 first. The table gives the
contents of beat k (0 to 7).

=================  =====  ==============================================================
Signal             Bits   Content
=================  =====  ==============================================================
``pool_data``      128    elements 8k to 8k+7 in BF16, element 8k+i in bits [16i+15:16i]
``pool_sample``    16     sample of the bag, on every beat
``pool_table``     4      table of the bag, on every beat
``pool_last``      1      1 on beat 7, 0 on beats 0 to 6
=================  =====  ==============================================================

The beats of one vector are never interleaved with those of another vector,
but a reset can cut a vector after any of its beats (section 10). Vectors
leave in the order in which their bags complete, which is the order in which
the bags' final rows pass the return arbiter, not the order of the index
stream.

Element e is the BF16 rounding of the bag's FP32 product sum plus its FP32
bias sum, accumulated from +0.0 in the order in which the arbiter passes the
rows, as defined in the design specification (section 4). A NaN leaves as
0x7FC0. A zero leaves as 0x0000.

Where the testbench cannot reproduce the arbiter's order, it accepts a result
y against the model's result y_m, computed in any order of the same n rows,
when both are finite and

    abs(y - y_m) <= 2 (n + 1) 2^-24 T(e) + u,

where T(e) is the sum of the magnitudes of the n products p(r,e) and the n
biases b(r), and u is one BF16 unit in the last place at the larger magnitude
of y and y_m. Non-finite results must match exactly, since they do not depend
on the order.

7. Status
=========

``err_tag`` is set when a row's header arrives with a tag that is not in
flight (section 11.7). It is high no later than the fourth cycle after the
transfer of that row's last beat and stays high until reset.

8. Scan ports
=============

``scan_en`` selects mode ``shift`` when high and must be held low in mode
``func``. In shift mode the eight chains shift from ``scan_in[i]`` to
``scan_out[i]`` at up to 100 MHz. Every stage of a chain inverts, so a pattern
comes out of a chain of N flip-flops inverted when N is odd. The macros are
neither read nor written while ``scan_en`` is high or ``rst_n`` is low.
Functional operation after shift starts with a reset.

9. Register-visible behaviour
=============================

The block holds 16 table descriptors, one per table number. They are written
only by configuration records, cannot be read back, and are seen at the ports
only through the address and port of each request. The table gives the fields
of one descriptor.

===========  =====  ===========  ===================================================
Field        Bits   Reset value  Use
===========  =====  ===========  ===================================================
base         40     0            byte address of row 0, bits [2:0] read as 0
stride       16     0            bytes from one row to the next, bits [2:0] read as 0
port         1      0            request port of every row with spread = 0, and of
                                 the even rows with spread = 1 (section 4)
spread       1      0            1 to request the odd rows on the other port
                                 (section 4), new in release 1.2
===========  =====  ===========  ===================================================

Bits [2:0] of base and of stride, bits [2:0] and [42:40] of the
configuration record, are ignored and may hold any value; they read as 0.

A configuration record writes all four fields of its table's descriptor at
once, so a record with spread = 0 ends the spreading of its table. A table
never configured since reset therefore reads every row at address 0
on port 0. The table below gives the other state that is visible at the ports
and its value after reset.

==========================  ==================================================
State                       After reset
==========================  ==================================================
Index queue                 empty
Tags                        all 64 free
Bag slots                   all 16 free, no bag open
Output FIFO                 empty, 24 entries free
``err_tag``                 0
Ready and valid outputs     0 until the end of reset (section 10)
``pool_last``               0
Data outputs                not reset, undefined until their first valid beat
==========================  ==================================================

The data outputs are ``req0_addr``, ``req0_tag``, ``req1_addr``, ``req1_tag``,
``pool_data``, ``pool_sample`` and ``pool_table``. They are meaningful only
while the valid of their interface is high. Like the data outputs,
``pool_last`` is meaningful only while ``pool_valid`` is high. It is 0 from
cycle t+2 of a reset that starts in cycle t (section 10) until the first
vector after it, so that the framing bit is never unknown at the port.

10. Reset at the ports
======================

``rst_n`` is synchronous and active low. The rules below give the behaviour
of the ready and valid outputs (``idx_ready``, ``req0_valid``, ``req1_valid``,
``ret0_ready``, ``ret1_ready``, ``pool_valid``) around reset.

1. If ``rst_n`` is low in cycle t, every ready and valid output is low from
   cycle t+1 for as long as the block is in reset.
2. A transfer in cycle t is discarded by the reset, together with every record,
   request, row and vector that the block holds.
3. If ``rst_n`` is first high again in cycle u, every ready and valid output is
   still low in cycles u and u+1. From cycle u+2 ``idx_ready``, ``ret0_ready``
   and ``ret1_ready`` are high, and a transfer can take place.
4. ``rst_n`` low for one cycle is a full reset in functional operation. After
   power-up, ``rst_n`` must be low from the first rising edge of ``clk``, for
   at least two cycles with ``scan_en`` low. After scan shift it must be low
   for at least two cycles with ``scan_en`` low (integration notes,
   section 5.4).

``err_tag`` is 0 from cycle t+2 until a row with an idle tag arrives after
the reset.

A request or pooled beat that transfers in cycle t has been seen by its
receiver, but the block keeps no record of it. The integration notes give the
system rule that makes this safe in section 5.4.

If ``rst_n`` is low in cycle t while a pooled vector is leaving, the block
stops sending that vector and does not complete it. ``pool_valid`` is low from
cycle t+1 until the first vector after reset is ready, and ``pool_last`` is 0
from cycle t+2. In cycle t+1 ``pool_last`` can still be 1 from a beat 7
loaded in cycle t, with ``pool_valid`` low. The beats that transferred up to cycle t have reached the receiver,
and the rest are discarded. The first vector after reset starts at beat 0. A
receiver that is not reset with the block must therefore drop a vector whose
beat with ``pool_last`` it has not received when reset is asserted
(integration notes, section 5.4).

11. Ordering and collisions
===========================

This section gives the outcome wherever two requests meet on one resource, or
states that the order is free.

11.1 Request issue
------------------

Requests are issued in stream order, at most one every two cycles over both
ports, and leave each port in stream order. Between the two ports no order is
kept at the boundary, so a request on one port can transfer before an earlier
request held on the other. A request counts against its port from its issue
until it transfers. The steering stalls at the queue head while the head
record's port p, computed as in section 4, has two requests counted, so a
stalled port also holds back records for the other port behind it. For a
table with spread = 1 the row of the head record decides which port it waits
for. The choice of tag and of bag slot is free.

11.2 Tag release and reuse
--------------------------

The tag table is read when the return arbiter looks up a row's header, but the
tag stays allocated until the arbiter takes the row's last data beat, which
is the ninth beat counting the header. The tag is released at the end of that
cycle. The fabric may therefore keep its own entry for a tag until the row's
ninth beat has transferred.

The released tag can be presented again on ``req0_tag`` or ``req1_tag`` at
the earliest in cycle t+7, where t is the cycle in which the ninth beat
transfers at the return port. The table gives the steps of that earliest
case.

===========  ==================================================================
Cycle        Step
===========  ==================================================================
t            ninth beat transfers into the port's skid buffer
t+1          beat taken by the arbiter, tag released at the end of the cycle
t+2          tag free in the allocation map, lowest free tag found
t+3          free tag registered, request issued with it
t+4 to t+6   address pipeline, request loaded into the port's output register
             at the end of t+6
t+7          ``req0_valid`` or ``req1_valid`` high with the tag
===========  ==================================================================

The reuse comes later when the beat waits in the skid buffer, when a lower
tag is free, or when the steering stalls (section 11.1). A header with the
tag that is looked up after the new request is loaded into its output
register belongs to the new request.

The fabric must guarantee the following for every request.

1. Exactly one row is returned for each transferred request, as nine beats on
   one return port, with the request's tag on every beat.
2. The header of that row is transferred after the request itself.
3. No other row carries the tag from the transfer of the request until the
   transfer of its row's ninth beat. There is no duplicate, retried or stale
   row.

Under these rules at most one row with a given tag is outstanding at any
time, so two rows with one tag are never confused. A bag slot is freed at the
header of its bag's final row (design specification, section 2.3), and a new
bag that takes it starts its sums from +0.0, so nothing of the old bag reaches
the new one.

11.3 Configuration record and rows of its table
-----------------------------------------------

A configuration record applies to every index record behind it in the stream
and to none ahead of it, however close together they are. For records R1,
C and R2 in that order, where C rewrites the descriptor of the table of R1 and
R2, R1 is issued with the old base, stride, port and spread and R2 with the
new ones. Requests already issued or in flight are not affected. Of two
configuration records for one table, the later one applies to the records
behind it.

A configuration record between index records of one bag neither ends nor
splits the bag. The bag's rows behind it use the new descriptor, so a bag can
have rows on both request ports. The table gives an example, a bag of table 3
with rows 7, 8 and 9, where table 3 has port 0 and spread 0 and the record C
between rows 7 and 8 sets spread to 1 and keeps port 0.

=======  ===============  ===========  ======================================
Order    Record           Port         Reason
=======  ===============  ===========  ======================================
1        row 7            0            ahead of C, spread 0
2        C                none         spread 1 for table 3
3        row 8            0            spread 1, row[0] = 0
4        row 9            1            spread 1, row[0] = 1
=======  ===============  ===========  ======================================

Row 7 stays on port 0 although its row number is odd, because it is issued
before C takes effect, and it keeps that port while it waits in the port's
registers. Turning spread off works the same way in reverse.

11.4 One bag's rows on both return ports
----------------------------------------

The rows of one bag may return on both ports. The arbiter is row-granular
round robin. At a row boundary a port with a waiting header is granted, and
when both ports have one, the port not granted last goes first. A grant that
waits for output credits is decided in the cycle in which they are free,
among the ports that then hold a header. A row with an idle tag is granted
like any row, and its port becomes the port granted last. A granted port
keeps the arbiter until the arbiter has taken the ninth beat of its row from
the skid buffer, even while its valid is low between beats. The tag is
released at that take (section 11.2). The next header, on either port, can be
granted at the earliest two cycles after the take, because each data beat goes
to the lanes in two halves and the second half of the last beat is still in
the arbiter in the cycle after it. A live row therefore holds the arbiter for
at least 17 cycles from its grant (design specification, section 2.4). A row
with an idle tag passes one beat a cycle, and the next grant can follow in
the cycle after its ninth beat is taken.

While one port holds the arbiter, the other port's skid buffer takes two beats
and its ready then stays low until the row on the first port has ended. The
rows of the two ports therefore depend on each other. If the fabric fed both
ports from one shared response queue, row A on port 0 could wait behind the
beats of row B on port 1, those beats would wait for ``ret1_ready``, and
``ret1_ready`` would wait for the last beat of row A, which is a deadlock.
Section 5 excludes it by requiring the remaining beats of a row to be
delivered independently of the other return port once its header has
transferred.

The rows are accumulated in the order the arbiter passes them, and rows on one
port pass in their port order. The results match the model exactly when the
model sums in the arbiter's order, and within FP32 rounding by the bound of
section 6 otherwise.

11.5 Issue and header on one slot in one cycle
----------------------------------------------

The slot table has one update point per cycle. When a request is issued for a
slot in the same cycle as a header of that slot is counted, the update merges
both (count plus one and minus one, closed if the issued record has bag end).
The header is not final, because the row just issued is outstanding. The bag
completes when its last outstanding row returns after its bag end has been
issued.

A header that takes the count to 0 while the bag's bag-end record has not yet
been issued is not final either. The bag stays open.

11.6 Reset in mid-traffic
-------------------------

``rst_n`` resets the block together with the fabric's request and return
channels of this tile and the sequencer's side of the index stream. No row
requested before a reset therefore arrives after it, and no row is cut at a
return port. The interaction engine need not be reset with the block, so a
pooled vector can be cut at the east port, and the receiver drops it as
section 10 describes. The ready and valid outputs follow section 10, so no
port accepts a transfer while the logic behind it is in reset, and a transfer
in the cycle in which ``rst_n`` is first sampled low is discarded. The block
starts empty after reset with the state of section 9.

11.7 Row with an idle tag
-------------------------

A row whose header carries a tag that is not in flight is accepted in full,
all nine beats, with the port's ready as for any row. It waits at the arbiter
for 8 free output credits like any row but takes none. It is discarded and
changes no tag, slot, pooling buffer or vector. ``err_tag`` is set and stays
high until reset. The tag table is not read for such a header.

A row that arrives for a tag after its request is loaded into a port register
but before the request transfers breaks rule 2 of section 11.2, and its
outcome is not defined.

11.8 pool_ready low for a long time
-----------------------------------

The output FIFO holds 24 pooled beats, three vectors. Every row passes the
return arbiter only when 8 FIFO entries are free, counting entries reserved by
rows still in the pipeline, because a row's finality is known only after it
has passed. A row found not final gives its entries back. While ``pool_ready``
is low the FIFO fills, the next row waits at the arbiter, and the rows behind
it on both ports wait too. The return ports' ready outputs fall when their skid
buffers fill, the steering goes on issuing while tags and slots last, and
``idx_ready`` falls when the index queue holds 128 records (section 3). No record, row or beat is
lost. When ``pool_ready`` rises, the vectors leave in completion order and
traffic resumes.

11.9 Vector order
-----------------

Vectors leave in completion order, which is the order in which the bags'
final rows pass the arbiter. Two open bags may carry the same sample and
table. Their vectors are then told apart only by that order.

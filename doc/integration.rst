==================================
Mazaruni-EBP integration notes
==================================

1. Place in the accelerator
===========================

The accelerator carries 32 ``ebp`` tiles, and each tile owns whole embedding
tables. On the west edge a tile faces the sequencer, which sits alongside and
drives the index stream, and the fabric router, which sits across a routing
channel and serves both request and return port pairs. On the east edge it
faces the interaction engine, which takes the pooled vectors. The external
delays of the interface specification (section 1) assume these neighbours.

2. Clock
========

The tile has one clock, entering at ``clk`` on the west edge. It runs at
943 ps (``core_clk``) in mode ``func`` and at 10 ns (``scan_clk``) in mode
``shift``. No port uses a divided or derived clock, and the tile has no clock
crossing. Every port is registered inside the tile, so the budgets at the
boundary are those of the design specification, section 8.1.

3. System reset rule
====================

The tile's ``rst_n`` must also reset, in the same cycle, the fabric's request
and return channels of this tile and the sequencer's side of the index stream.
A reset of the tile alone is not supported. It would let a row requested before
the reset arrive after it with a tag that has been issued again, and it would
leave the rest of a row cut by the reset to be read as a new header, which
puts every later row out of frame. ``err_tag`` does not catch such rows.

The interaction engine must either be reset with the tile or drop a pooled
vector whose beat with ``pool_last`` it has not received when reset is
asserted, because the tile stops sending a vector when it is reset.

``rst_n`` is synchronous to ``clk`` and arrives with at most 472 ps of external
delay. Besides its entry register it gates the enables of the tile's six
macros directly, and both paths are timed within that budget. One cycle low
is a full reset of the tile in functional operation. After power-up and after
scan shift, ``rst_n`` must be held low for at least two cycles with
``scan_en`` low, so that the macro enables are cleared before they are
released (design specification, section 3). Functional traffic after scan
shift starts with such a reset.

4. Fabric obligations
=====================

The tile relies on the fabric for the rules below. Rules 1 to 4 are needed for
the tag reuse described in the interface specification, section 11.2, and
rules 5 and 7 for freedom from deadlock.

1. The fabric returns exactly one row for each request that transfers, on
   either return port.
2. A row is nine beats on one return port, header first, with the request's
   tag on every beat. Rows on one port are not interleaved.
3. The header of a row transfers after its request has transferred.
4. No row carries a tag that has no outstanding request. A request is
   outstanding from its transfer until the ninth beat of its row transfers.
   There are no duplicate, retried or stale rows.
5. Every row is eventually returned, in any order and after any delay.
6. The fabric may hold valid low between beats of a row and may hold a
   request port's ready low for any time.
7. Once the header of a row has transferred, the fabric delivers the rest of
   that row independently of the other return port, even while that port's
   ready stays low indefinitely. A single response queue shared by both
   ports, in which a row for one port can wait behind beats for the other,
   does not meet this rule.

The tile keeps a tag allocated until its row's ninth beat has been taken, so
the fabric may hold its entry for a tag until that beat transfers. The
earliest cycle in which the tag can be requested again is given in the
interface specification, section 11.2. At most 64 rows are outstanding at
once, counting rows whose header has returned and whose data beats are still
owed.

Rule 7 is needed because the return arbiter keeps one port from a row's
header to its ninth beat, while the other port has a two-entry skid buffer
and drops its ready in the middle of the row (interface specification,
section 11.4).

Requests carry 40-bit byte addresses on 8-byte boundaries. The tile makes no
assumption about the fabric's address map.

5. Sequencer obligations
========================

The sequencer drives index and configuration records in the formats of the
interface specification, section 3. The index records of one bag are
contiguous among the index records and carry one sample and one table. A table
is configured before its first row unless base 0, stride 0 and port 0 are
wanted. Reserved bits are driven as 0.

6. Pooled output receiver
=========================

The interaction engine takes vectors in completion order and tells them apart
by ``pool_sample`` and ``pool_table``. It must raise ``pool_ready`` eventually
whenever a vector is waiting. The tile is free of deadlock only under this
rule and the fabric's rules 5 and 7 (design specification, section 2.4).

7. Physical integration
=======================

The tile is a rectangle of 193.75 um x 88.29 um (run Layout 2) with its long
axis from west to east. The outline is frozen with the RTL at commit 2205abb
(design specification, sections 7.1 and 8.5).

The index, request, return, clock, reset, scan enable and scan input pins are
on the west edge (317 pins), and the pooled output, ``err_tag`` and scan
output pins are on the east edge (160 pins), all on M4 and M6 in the order of
the design specification, section 7.3. No pin is on the north or south edge.
Signals inside the tile use M2 to M7. M8 and M9 carry power only, and the
supply pins are on M9, nine for VDD and nine for VSS.

The tile's static IR drop is held within 3% of the supply on each rail,
counting 3 mW for each of its six macros. In the accelerator the drop of the
parent grid adds to the tile's, so the system budget must be divided
between the levels.

The tile is delivered with GDS, LEF, Liberty, gate-level netlist, SPEF and SDC
views. Its macros are the platform's fake register files, which have no GDS
and appear as black boxes in DRC and LVS. Their Liberty view is typical only,
so timing figures that depend on the macros are estimates.

==============================================
CTS 1: first tree on the 70,800-cell placement
==============================================

The first tree was built on a copy of ``3_place.odb`` (70,814 instances,
53.7% utilization, setup WNS -1.1 ps at SS) with BUFx4, BUFx8 and BUFx12
(LVT), the clock wire estimate on M5, and the register files taken off the
clock net before the tree and joined to the nearest ungated leaf net after
it. Timing was repaired at SS and FF in one session with a 5 ps setup and
a 15 ps hold margin.

Results
=======

The table gives the figures before and after the post-tree repair.

================================  ===============  ============
Figure                            Before repair    After repair
================================  ===============  ============
Setup WNS at SS (ps)              -94.1            -22.3
Setup TNS at SS (ps)              -30,762          -105
Hold WNS at FF (ps)               -117.4           2.7
Hold WNS at SS (ps)               -109.3           20.6
Hold endpoints violating          6,394            0 (in margin: RSZ-0064)
Hold buffers inserted                              7,393
Utilization (%)                   53.7             60.2
================================  ===============  ============

The clock report gave these arrivals (late, rising edge).

======  ==========  =========  ===========  ==================
Corner  Registers   Spread     Macros       Macros - registers
======  ==========  =========  ===========  ==================
SS      435.9 ps    141.9 ps   503.9 ps     +68.0 ps
FF      242.4 ps    82.1 ps    287.3 ps     +44.9 ps
======  ==========  =========  ===========  ==================

Diagnosis
=========

The tree builder treats each of the 89 clock gates as a tree of its own
and balances the ungated register tree against the slowest of them:

::

  [INFO CTS-0033] Balancing latency for clock core_clk
  [INFO CTS-0036]  inserted 31 delay buffers

Four BUFx12 delay buffers (about 144 ps) sit ahead of the 1,655 ungated
registers, which arrive at 420 to 492 ps, while the gated lane registers
arrive at 350 to 435 ps. The worst setup path runs from an ungated
pooling-buffer pipeline register (449 ps) into a gated lane register
(354 ps). The same spread gives the 6,394 hold endpoints, most of them on
scan inputs (QN to SI), since the functional mode still times them.

Two register files (pooling macros 0 and 2) have only gated lane logic
around their clock pins, so the nearest ungated leaf buffer lay 46 to 50 um
away, and the macros were clocked 68 ps after the register mean.

The stage log also showed ``Net scan_en has a large fanout of 10325
terminals``, with a 144 ns slew in the placement's DRV report. Placement's
``repair_design`` skips a net held constant by case analysis and a net
driven straight from a port.

Fix
===

* ``scan_en`` gets a port buffer at the start of the tree stage, and its
  case analysis is lifted for one ``repair_design``, which inserted 159
  buffers and left no slew, capacitance or fanout violation.
* The macros hang on the input net of the nearest ungated leaf buffer, one
  level above the leaves, to take off about one buffer delay.
* ``-balance_levels`` was tried and is obsolete in this OpenROAD
  (CTS-0132). The balancing against gated trees was not changed further.

Not checked
===========

The spread between gated and ungated branches is left to timing repair. The
port-register skew figure of sign-off was not run on this database.

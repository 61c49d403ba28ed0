=====================================
DRT 1: first detailed route, stopped
=====================================

1. Run
======

The global-routed database of GRT 2 (57,348 instances, 57.6% utilization,
setup +4.3 ps at SS, no overflow, layer adjustment 0.25 on M2 to M7) went
into the detailed router with eight threads (``make layout``, started from
commit bb5cf6f, tree stage as in 9b334f1). The first pass took 38 minutes
and ended with 16,452 violations. The first repair pass took another 45
minutes and left 2,080 violations. The run was not waited for beyond the
start of the second repair pass. No routed database was written, so no final database, GDS or whole sign-off
run exists yet.

2. What the router reported
===========================

The table of the first pass puts nearly every violation on M2 and M3:

::

   Viol/Layer     M1   V1    M2   V2    M3   V3    M4   V4   M5   V5   M6
   CutSpcTbl       0    0     0    0     0  173     0   81    0    6    0
   EOL             0    0   909    0   168    0    47    0    6    0    0
   Metal Spacing  51    0   371    0   988    0   204    0   79    0    3
   Recheck         6    0  2936    0  1775    0   290    0   24    0    3
   Short           0    1  1451   56   386   10   138    6   25    1    9
   eolKeepOut      0    0  5409    0   573    0   240    0   27    0    0

The wire lengths show why. Of 279 mm of signal wire, 82 mm is on M2 and
119 mm on M3, against 57 mm on M4, 9 mm on M5, 11 mm on M6 and 0.16 mm on
M7. Global routing saw M2 at 41% of its capacity and M4 to M7 below 14%,
so it kept the short connections low, and the detailed router then met the
end-of-line and keep-out rules of M2 around the dense cell pins.

3. Diagnosis and next fix
=========================

The uniform adjustment of 0.25 leaves M2 and M3 as attractive as the empty
upper layers. The next run lowers the global router's M2 and M3 capacity
(adjustments near 0.5 on M2 and 0.35 on M3, 0.15 above), is judged at
global route by the layer usage table and the timing, and goes into
detailed route only when M2 carries clearly less of the wire. The clock
nets' layers (M4 to M7) are unchanged.

4. Not checked
==============

No routed database was saved, so routing DRC, antennas, the final database,
the GDS, the extraction and the sign-off run were not reached.

===============================================================
DRT 1: first detailed route, clean, stage stopped at its report
===============================================================

1. Run
======

The global-routed database of GRT 2 (57,348 instances, 57.6% utilization,
setup +4.3 ps at SS, no overflow, layer adjustment 0.25 on M2 to M7) went
into the detailed router with eight threads (``make layout``, started from
commit bb5cf6f, tree stage as in 9b334f1). The router converged to no
violation:

::

   [INFO DRT-0199]   Number of violations = 16452.   (first pass, 38 min)
   [INFO DRT-0199]   Number of violations = 2080.    (repair pass 1, 45 min)
   [INFO DRT-0199]   Number of violations = 1362.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.

The stage saved ``5_2_route.odb``, extracted it with OpenRCX and timed it at
both corners. The table gives the figures against global route.

=======================  ============  =====================
Figure                   GRT 2         Routed and extracted
=======================  ============  =====================
Setup WNS at SS          +4.3 ps       +20.2 ps
Setup TNS at SS          0             0
Hold WNS at FF           +15.0 ps      +4.9 ps
Hold WNS at SS           +39.2 ps      +27.9 ps
Router violations                      0
Signal wire                            277.0 mm
=======================  ============  =====================

The stage then stopped in its summary line on a script fault:

::

   Error: drt.tcl, 55 expected integer but got "_108630f0667f0000_p_uint64_t"

The wire-length figure took a 64-bit length that the database interface
returns as a pointer. The figure was removed from the route and final
summaries (the router's log gives the length), and the stage was not run
again, so make still counts the route stage as failed.

2. What the first pass showed
=============================

The first pass put nearly every violation on M2 and M3:

::

   Viol/Layer     M1   V1    M2   V2    M3   V3    M4   V4   M5   V5   M6
   CutSpcTbl       0    0     0    0     0  173     0   81    0    6    0
   EOL             0    0   909    0   168    0    47    0    6    0    0
   Metal Spacing  51    0   371    0   988    0   204    0   79    0    3
   Recheck         6    0  2936    0  1775    0   290    0   24    0    3
   Short           0    1  1451   56   386   10   138    6   25    1    9
   eolKeepOut      0    0  5409    0   573    0   240    0   27    0    0

Of 279 mm of signal wire after that pass, 82 mm was on M2 and 119 mm on M3,
against 57 mm on M4, 9 mm on M5, 11 mm on M6 and 0.16 mm on M7. Global
routing saw M2 at 41% of its capacity and M4 to M7 below 14%, so it kept the
short connections low. The repair passes cleared them, but the route took
about 2 hours 15 minutes with eight threads. Lower global-route capacity on
M2 and M3 (adjustments near 0.5 and 0.35, 0.15 above) is the next thing to
try for run time, judged at global route by the layer usage table.

3. Not checked
==============

The final stage (fill, final database, GDS) and the whole sign-off run were
not reached. Hold at FF after extraction (+4.9 ps) is close to zero and has
not been judged by the sign-off command.

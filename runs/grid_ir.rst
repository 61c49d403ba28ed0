=======================================================
Grid 1: static drop of the first grid, and a denser one
=======================================================

1. Run
======

Run Layout 2 (``make layout THREADS=8`` at commit 5d791db, RTL of commit
2205abb) reached global route with no overflow, +5.4 ps setup at SS and
+15.0 ps hold at FF. Its global-routed database was given to the flow's own
static drop analysis (``analyze_power_grid``) before detailed routing, with
3 mW on each of the six macros, the timer's default activity at SS and
0.63 V, fed over the full M9 straps, which are the block's supply pins. The
analysis estimated 119 mW in all, 7 W/mm2 over the core. Sign-off measures
power on the simulated workload instead, so these figures only rank the
grids against each other.

The first grid dropped 7.53% on VDD and 7.71% on VSS, against the limit of 3%
per rail. The worst points lay in the north-west corner at the end of rows
beside the index-queue macro's keep-out, but the drop was above 3% over most
of the west half, and the average was 10 mV (1.6%).

2. Variants
===========

``flow/checks/grid_trial.tcl`` removed the grid from a copy of the database,
built a variant and ran the same analysis. Each variant ran in its own
session on one thread, four at a time. The table gives the worst drop of
each rail and the average drop on VDD. Pitches and widths are in um, and the
first row rebuilds the first grid.

=========  ================  ================  ========  ============  ========  ========  ===========
Variant    M5 pitch, width   M6 pitch, width   M7        M8, M9        VDD       VSS       VDD average
=========  ================  ================  ========  ============  ========  ========  ===========
base       5.4, 0.12         5.4, 0.288        10.8      21.6          6.46%     6.95%     9.1 mV
m5         2.7, 0.12         5.4, 0.288        10.8      21.6          4.03%     4.55%     7.3 mV
m7         5.4, 0.12         5.4, 0.288        5.4       10.8          3.67%     3.50%     2.9 mV
c4         5.4, 0.216        5.4, 0.288        5.4       10.8          3.20%     2.74%     2.2 mV
c1         2.7, 0.12         5.4, 0.288        5.4       10.8          1.46%     1.68%     1.5 mV
c2         2.7, 0.216        2.7, 0.288        5.4       10.8          1.00%     1.21%     0.9 mV
=========  ================  ================  ========  ============  ========  ========  ===========

The denser upper straps cut the average drop to a third, and the M5 pitch
decides the worst point, because the 18 nm M1 and M2 rails carry each
cell's current to the nearest M2-to-M5 via stack. A wider M5 strap at the
same pitch (c4) helped little. The second variant with a halved M6 pitch (c2)
gained another 0.5% but adds M5-to-M6 vias and M6 metal that the drop does
not need.

3. Choice
=========

Variant c1 went into ``flow/scripts/pdn.tcl`` (commit dcaeac5). It doubles
the M2-to-M5 via stacks, which take M3 and M4 tracks, so it was judged at
global route on a full rebuild from the power grid stage (run Layout 3). The
table compares the two global routes.

=====================  ============  ============
Figure                 Layout 2      Layout 3
=====================  ============  ============
Overflow               0             0
M3 capacity            441,513       422,729
M3 usage               40.0%         41.7%
M2 usage               51.2%         51.8%
Setup WNS at SS        +5.4 ps       +5.2 ps
Hold WNS at FF         +15.0 ps      +10.9 ps
Instances              56,107        56,102
=====================  ============  ============

Placement and the clock tree were unchanged in setup (+6.8 ps and +5.1 ps in
both runs). Layout 2 was stopped in its first repair pass of detailed
routing, and Layout 3 went on to detailed routing. The drop on the final
database is judged by sign-off on the workload's power.

=============================================
CTS 2 and 3: clock feed of the register files
=============================================

The register files are taken off the clock net before the tree is built
and joined to the register tree afterwards. Three ways of joining them
were compared on the same 70,814-instance placement (eight lanes). The
second and third runs also carry the ``scan_en`` buffer tree.

Results
=======

The table gives the clock arrival at SS (late, rising edge) and the slack
straight after the tree, before any repair.

=====================================  =========  =========  ==========  =========  =========  =========
Macro clock feed                       Register   Register   Macros -    Setup WNS  Hold WNS   Hold WNS
                                       spread     latest     registers   SS         FF         SS
=====================================  =========  =========  ==========  =========  =========  =========
Nearest ungated leaf net               141.9 ps   491.8 ps   +68.0 ps    -94.1 ps   -117.4 ps  -109.3 ps
Input net of that leaf buffer          225.9 ps   575.4 ps   +35.2 ps    -136.6 ps  -144.0 ps  -178.5 ps
Own BUFx8 from that input net          134.6 ps   486.5 ps   +52.0 ps    -102.3 ps  -76.9 ps   -82.6 ps
=====================================  =========  =========  ==========  =========  =========  =========

Diagnosis
=========

The register files' clock pins are 25 fF each in their Liberty view
(``capacitance : 0.025`` with ``capacitive_load_unit (1,pf)``), so one
macro loads a net like about fifty flop clock pins. On a leaf net this
slowed the macro and every register of that leaf. On the trunk net one
level up it slowed every leaf below, and the latest register arrived
84 ps later. After repair that run kept -50.2 ps of setup and -92.6 ps of
hold at FF, where hold repair stopped on a pooling-macro input
(``RSZ-0064``).

Fix
===

Each macro now gets its own BUFx8 beside its clock pins. The register
spread returns to that of the first run, the six macros arrive within
21 ps of one another, and hold before repair improves by 40 ps. Since the
macros still came 52 ps after the register mean, the final script feeds
the macro buffer one level higher again, two levels above the nearest
ungated leaf.

Stage run
=========

The stage run on the later four-lane placement (52,103 instances, setup
+18.4 ps at placement) used the final script. Its clock report reads as
follows.

======  ==========  =========  ===========  ==================
Corner  Registers   Spread     Macros       Macros - registers
======  ==========  =========  ===========  ==================
SS      411.8 ps    95.1 ps    402.3 ps     -9.5 ps
FF      228.4 ps    49.6 ps    222.4 ps     -6.0 ps
======  ==========  =========  ===========  ==================

After repair it closed at SS and FF (setup +7.1 ps, hold +10.8 ps at FF
and +27.0 ps at SS) with 5,505 hold buffers, in 573 s.

Not checked
===========

The two-levels-up feed was not run on the eight-lane placement, so the
three rows above and the stage run differ in placement as well as in the
feed.

===============================================
CTS 4: scan chains stitched again by clock leaf
===============================================

The block has 8,916 SDFHx1 scan flops in eight chains, each running from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge. The
chains are stitched by location after global placement, in eight
horizontal strips ordered west to east. Both runs below start from the
same ``3_place.odb`` (53,488 instances, 54.6% utilization, setup +16.2 ps
at SS) and build the same tree, so they differ in the scan links alone.

Cause
=====

Neighbours by location sit on different clock leaves. The tree has
1,035 leaf nets of 2 to 17 flops each, and the register arrivals spread
over 62 ps at SS and 38 ps at FF. A link between two leaves also loses
the 5% early and late derate on the clock path below the last common
buffer of the two leaves, which comes to about 20 ps at FF for leaves
that part near the root. After the tree, 5,812 of the 8,916 SI pins had less
than the 15 ps hold margin, and hold repair inserted 9,185 buffers, of
which 9,034 drive an SI pin directly or through other hold buffers.
Hold on SI is real in shift mode, since hold does not depend on the
period, so the links had to be shortened in skew rather than excluded.

Fix
===

The tree stage stitches the chains again right after the tree is built
and timed, before any repair. The flops are grouped by the net on their
CLK pin, so that a gated flop belongs to a leaf of its gate's own tree.
The leaves are cut into eight horizontal strips of equal flop count by
their centres, north first, and a leaf on a strip boundary is split
between two chains (7 leaves). Along each strip the next leaf is the
cheapest of those within 40 um east of the westmost leaf left. Its cost
is the distance in um, plus 20 um for each tree level between the leaf
and its last common buffer with the previous leaf, plus 2 um for each ps by
which it is clocked later at SS or FF. Within a leaf the flops are
stitched as a serpentine of columns. The SI nets are unrouted at this
point, so the old links are removed by a plain disconnect and connect,
and no cell is added.

The chain list ``scan_chains.txt`` is rewritten in its former format. It
is first written under a temporary name and renamed once the stage has
passed its checks, so that a failed tree stage leaves the list that
matches ``3_place.odb``. The stitch by location after global placement is
unchanged: run again on the stored ``3_1_global_place.odb``, it gave a
list identical to the one of the flow run.

Ordering trials
===============

The weights were chosen on a copy of the database taken after the tree,
before repair. The table gives the SI pins below the 15 ps hold margin
at either corner, of 8,916, and the length of all scan links (Manhattan,
pin to pin).

=============================================  ==============  ==========
Order of the leaves along a strip               SI pins below   Scan links
                                                the margin
=============================================  ==============  ==========
Location, before the tree (flow before)         5,812
By centre, west to east                         652             43.8 mm
Within 20 um, later clock at 2 um/ps            628             44.8 mm
Within 20 um, 10 um/level, 2 um/ps              436             45.3 mm
Within 40 um, 20 um/level, 2 um/ps (chosen)     336             47.0 mm
Within 40 um, 50 um/level, 2 um/ps              331             47.2 mm
=============================================  ==============  ==========

Of the links between leaves in the west-to-east order, 10% of those
between leaves with a common parent fell below the margin, 53% of those
that part three levels up and 84% of those that part four or more levels
up. Links within one leaf fell below it
only 10 times in 7,874.

Results
=======

The table compares the tree stage before and after the change. The
figures are from the stage summaries, except setup at FF, which was
read from each ``4_cts.odb`` in a separate session.

===========================================  ===========  ===========
Figure                                       Before       After
===========================================  ===========  ===========
Hold buffers after the tree stage            9,185        569
of which drive an SI pin                     9,034        411
Hold endpoints before repair (RSZ-0046)      6,474        1,007
Instances                                    65,380       56,918
Cell area (um2)                              8,612.4      7,995.5
Utilization (%)                              61.1         57.5
Setup WNS at SS (ps)                         +5.5         +7.3
Setup WNS at FF (ps)                         +209.3       +209.2
Hold WNS at SS (ps)                          +33.3        +35.5
Hold WNS at FF (ps)                          +10.2        +13.9
Register clock spread SS / FF (ps)           62.4 / 37.9  62.4 / 37.9
Placement HPWL after the stage (mm)          223.7        232.5
Stage wall time (s)                          577          312
Threads                                      3            6
===========================================  ===========  ===========

The other 158 hold buffers (151 before) drive no SI pin. Before
repair the change cost setup at SS (-93.5 ps against -54.8 ps), and setup
repair recovered it. The cause was not traced. Functional flops that now
drive a longer SI wire are the likely one. The
tree stage log reads::

    cts: 8916 scan flops on 1035 clock leaves, 1034 links between leaves
    ---- timing after the tree, before repair
      setup_wns_ss_ps      -93.5
      hold_wns_ff_ps       -36.2
      hold_wns_ss_ps       -39.1
    [INFO RSZ-0046] Found 1007 endpoints with hold violations.

Global route on the new tree stage closed with no overflow, as the
following figures from its summary show.

===========================================  ===========
Figure                                       After
===========================================  ===========
Overflow                                     0
Antenna violations                           0
Hold buffers                                 624
Instances                                    57,348
Utilization (%)                              57.6
Setup WNS at SS (ps)                         +4.3
Hold WNS at SS / FF (ps)                     +39.2 / +15.0
Register clock spread SS / FF (ps)           67.4 / 41.1
Global route wire length (mm)                371.1
===========================================  ===========

The scan shift simulation of the routed-estimate netlist
(``5_1_grt.odb``) passed on every chain::

    PASS  chain list     8 chains, 8916 flops, all scan flops of the database
    PASS  chain 0        length 1114, 1179 bits out as shifted in
    PASS  chain 7        length 1115, 1179 bits out inverted
    SCAN PASS

A walk from each ``scan_in`` port through the SI connections of
``5_1_grt.odb`` gave the order of the new list on all eight chains, and
failed on all eight with the list by location.

Not checked
===========

Sign-off was not run on either database, so shift-mode hold is judged
here by the flow's own two-corner session only. Detailed route was not
run on the new stage. The shift simulation checks chain lengths and
membership, not the order in the list: the list by location has the same
lengths and also passes, which is why the walk above was done by hand.
Read afresh in a separate session, both ``4_cts.odb`` files show hold at
FF of -1.4 ps (before: -1.6 ps) on paths from the ``ret1_tag`` inputs,
whose port budgets follow the tree. This does not involve the chains,
and the global route stage repairs it.

==========================================
Placement 1: first placement at four lanes
==========================================

1. Run
======

The four-lane netlist of Synthesis 1 (``runs/synthesis_lanes.rst``), 51,755
cells, was placed on the outline of the design specification, section 7. The
floorplan stage sized the die at 195.64 um x 88.83 um and the three bands at
54.0% each, placed the six macros and swapped 8,916 flip-flops for ``SDFH``
scan flip-flops. The grid stage added 2,961 tap and end-cap cells. Global
placement ran timing- and routability-driven at a target density of 0.72 and
stitched the eight chains. The placement stage repaired the design and its
setup timing, legalized, and wrote the band report. Every stage passed its own
checks, and the floorplan check on the placed database passed as well.

2. Timing and size by stage
===========================

The table gives the figures of each stage in mode ``func``, with ideal clocks
and placement-estimated wires. Instances count the standard cells without the
macros.

==================  ===========  ==========  ============  ============  ==========  ===========
Stage               Setup WNS    Setup TNS   Hold WNS FF   Hold WNS SS   Instances   Utilization
==================  ===========  ==========  ============  ============  ==========  ===========
Floorplan           +3.0 ps      0           -15.7 ps      +22.6 ps      51,755      54.0%
Power grid          +3.0 ps      0           -15.7 ps      +22.6 ps      54,716      54.5%
Global placement    +17.8 ps     0           -7.9 ps       +7.7 ps       52,680      53.6%
Placed              +16.2 ps     0           -7.9 ps       +7.7 ps       53,488      54.6%
==================  ===========  ==========  ============  ============  ==========  ===========

Global placement ended with 2,036 fewer instances than it started with,
nearly all of them buffers removed by its timing-driven repair. No hold repair
is made before the clock tree, so the -7.9 ps at FF is left to the tree stage.
Legalization moved cells by 0.2 um on average and 5.8 um at most:

::

   total displacement      11538.2 u
   average displacement        0.2 u
   max displacement            5.8 u
   delta HPWL                    5 %
   [INFO DPL-0020] Mirrored 12293 instances
   [INFO DPL-0023] HPWL delta               -1.2 %

3. Bands
========

The table gives each band's utilization at the start and after placement,
counted by cell centre against the band boundaries.

=======  ================  ==========  ==========
Band     x (um)            Start       Placed
=======  ================  ==========  ==========
West     1.08 to 44.22     54.0%       55.1%
Middle   44.22 to 131.63   54.0%       54.5%
East     131.63 to 194.56  54.0%       54.4%
=======  ================  ==========  ==========

The bands stay within 0.7 points of one another. Some cells land outside
their band: 182 um2 of lane 2 in the east band, 240 um2 of the drain in the
middle band, 168 um2 of the request steering in the middle band and 111 um2
of the bag tracker in the west band. The floorplan check found no cell in a
macro keep-out and every macro with its pins towards its logic.

4. Closest paths
================

Setup closes with 16.2 ps. The table gives the three closest path groups.

====================================  ==================================================  ========
Start                                 End                                                 Slack
====================================  ==================================================  ========
``req0_ready``, ``req1_ready``        ``u_tag_tracker/in_flight[*]``                      +16.2 ps
``u_pool_buffer/pipe_phase[2]``       ``g_lane[2].u_accumulate_lane`` adder stage 1       +19.0 ps
``u_index_frontend/head_read_index``  ``u_request_steer/stage1_stride[*]``                +20.3 ps
====================================  ==================================================  ========

The request ports have the 500 ps budget of the fabric. A port's ready decides
whether its output register loads, and the load puts the request's tag in
flight in the tag tracker. The path arrives at 865.5 ps against 881.7 ps
required, six gates after the port:

::

   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                           500.00  500.00 ^ input external delay
        3   15.80  122.78   57.81  557.81 ^ req0_ready (in)
        2    1.69   45.79   46.87  604.68 v u_request_steer/_10053_/Y (NOR2x1_ASAP7_75t_R)
        2    2.31   43.63   36.55  641.23 ^ u_request_steer/_10404_/Y (NOR2x1_ASAP7_75t_R)
        4    2.36   35.64   30.09  671.32 v u_tag_tracker/_1330_/Y (NAND2x1_ASAP7_75t_R)
        8    9.41  110.50  101.21  772.53 v u_tag_tracker/_1331_/Y (OR3x1_ASAP7_75t_R)
        1    1.04   20.78   76.10  848.63 v u_tag_tracker/_1418_/Y (OA222x2_ASAP7_75t_R)
        1    0.61   32.19   16.79  865.43 ^ u_tag_tracker/_1419_/Y (NOR2x1_ASAP7_75t_R)
                    32.19    0.03  865.45 ^ u_tag_tracker/in_flight[45]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                    16.21   slack (MET)

The pooling-buffer phase flag selects, in every lane, between the words of
macros 0 and 1 and those of macros 2 and 3. Its net is buffered twice
(fanouts 42 and 25, 160 ps) before the select, and the adder's first stage
follows. The head index of the index front end selects the record at the
queue head, whose table field selects one of the 16 descriptors. Its net
passes three buffers in series with fanouts of 59 to 66 (444 ps) before the
descriptor select reaches ``stage1_stride``. Both are fanout paths that
placement alone cannot shorten. They are the first to pipeline or duplicate
if later stages take their margin.

5. Scan enable repair
=====================

The functional constraints hold ``scan_en`` at 0 by case analysis, and the
resizer leaves a net held constant alone. The ``scan_en`` net reaches the
``SE`` pin of every scan flip-flop and clock gate, and on the eight-lane
placement it stayed unbuffered with a slew of 144 ns (CTS 1,
``runs/cts_first.rst``). The placement script now lifts the case analysis
for ``repair_design`` only and restores it before the setup repair. The
resizer then buffered the net:

::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     50324
       final |     +1.9% |       0 |     808 |             1 |         0
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 808 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found

The table gives the figures before and after the placement stage.

=================================  ==================  ==========
Figure                             Global placement    Placed
=================================  ==================  ==========
``scan_en`` buffers                0                   808
Slew violations                    1                   0
Capacitance violations             1                   0
Instances                          52,680              53,488
Utilization                        53.6%               54.6%
Setup WNS at SS                    +17.8 ps            +16.2 ps
=================================  ==================  ==========

The slew and capacitance counts before the repair are those found by
``repair_design`` with the case lifted. The placed design's report of slew,
capacitance and fanout violations is empty.

6. Not checked
==============

Only mode ``func`` was timed. Hold in mode ``shift``, where every chain runs
from one flip-flop's QN to the next one's scan input, was not checked, and
neither was setup in that mode. No IR-drop analysis was run on this database.
Hold at FF is negative by 7.9 ps until the tree stage repairs it. Every figure
uses ideal clocks and wire estimates from placement, and the paths through
the macros rest on their typical-only Liberty view, so those figures are
estimates. The outline has not yet been declared frozen.

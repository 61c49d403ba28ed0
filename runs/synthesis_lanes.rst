=======================
Synthesis 1: lane count
=======================

1. Run
======

The full RTL was first synthesized at ``LANES`` = 8, the planned value, with
the generated ASAP7 set-up (LVT and RVT, the stock dont-use list plus six
flip-flop and latch patterns) and the 943 ps functional constraints. It gave
69,808 cells, and the placement built on it held 70,814 instances with 10,229
flip-flops. Seventeen FP32 adders of about 2,070 cells each (eight for
accumulation, eight for the bias add of the drain and one for the bias sum)
made up half of the cells.

The design specification, section 8.7, chooses ``LANES`` from 4 and 8 as the
value whose synthesized count plus a line of 4,500 hold, clock-tree and
repair buffers comes nearest 50,000 placed cells. At 8 lanes that sum is
74,308, so the RTL was synthesized again at 4 lanes. That halves the lanes
and the drain's bias adders, and every other unit stays at full size.

2. Result
=========

The table compares the two runs.

=================================  ==============  ==============
Figure                             ``LANES`` = 8   ``LANES`` = 4
=================================  ==============  ==============
FP32 adders                        17              9
Synthesized cells                  69,808          51,755
Synthesized cells plus 4,500       74,308          56,255
Placed instances                   70,814          53,488
Flip-flops                         10,229          8,916
Cycles per row                     9               17
=================================  ==============  ==============

``LANES`` is set to 4 in ``ebp_pkg``, because 4 lanes comes nearest 50,000.
The block then accepts one row every 17 cycles instead of 9, which the
accepted range of 4 to 8 lanes allows. The testbench measures a latency of
4 cycles against the bound of 17 (design specification, section 8.3). The placed count is taken from the first
placement at 4 lanes (Placement 1, ``runs/placement_first.rst``).

The four-lane run gave 51,755 cells with 8,916 flip-flops and 85 clock gates,
6,767.3 um2 of cell area (7,417.3 um2 with every flip-flop at the area of its
``SDFH`` scan twin) and 1,638.6 um2 of macros. Yosys reported these lines:

::

        8916  2.6E+03   DFFHQNx1_ASAP7_75t_L
          85   22.307   ICGx1_ASAP7_75t_R
      Chip area for top module '\ebp': 8372.541840
        of which used for sequential elements: 2599.905600 (31.05%)
   Found and reported 0 problems.

Yosys counts the macros at their Liberty area (1,605.3 um2), so its total is
33 um2 below the summary, which takes every area from the LEF. The table gives
the cells of each unit from the floorplan stage's unit report.

=====================================  ========  ===========  ==========  =======
Unit                                   Cells     Flip-flops   Scan area   Band
=====================================  ========  ===========  ==========  =======
``g_lane[0..3].u_accumulate_lane``     13,744    1,104        1,706.0     middle
``u_drain``                            19,518    4,091        2,945.7     east
``u_bag_tracker``                      7,489     1,330        1,077.9     middle
``u_request_steer``                    6,068     1,258        943.0       west
``u_return_arbiter``                   1,864     369          260.4       west
``u_index_frontend``                   1,127     231          159.4       west
``u_tag_tracker``                      1,063     158          141.1       west
``u_pool_buffer``                      870       374          182.6       middle
Top level                              12        1            1.1
Total                                  51,755    8,916        7,417.3
=====================================  ========  ===========  ==========  =======

The scan area is in um2. Each of the nine FP32 adders takes 2,191 cells at
4 lanes (2,189 for the bias sum), 19,717 cells or 38% of the block, and each
of the five dequantizers takes 1,160 cells. The drain is the largest unit
because its 24-entry output FIFO and its four bias adders sit in it.

3. Not checked
==============

The logs and reports of the eight-lane run were overwritten by the four-lane
build, so only its summary figures are kept in this record. Synthesis reports
no timing of its own. Timing starts at the floorplan, where the four-lane
netlist had a setup WNS of +3.0 ps at SS. The buffer line of 4,500 cells is
an estimate, and the cells that the clock tree stage adds are not part of
this record.

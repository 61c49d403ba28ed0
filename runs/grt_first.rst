==========================================
GRT 1: global route of the four-lane block
==========================================

The block was routed globally from the tree stage's database (64,227
instances, 60.4% utilization, setup +7.1 ps at SS) with the platform's
layer adjustment of 0.25 on M2 to M7. The router met no overflow in its
first pass, and none after the repairs:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              381049        154356           40.51%             0 /  0 /  0
  M3              538970        199609           37.04%             0 /  0 /  0
  M4              417193         57045           13.67%             0 /  0 /  0
  M5              415538         22072            5.31%             0 /  0 /  0
  M6              284205         20855            7.34%             0 /  0 /  0
  M7              284923           688            0.24%             0 /  0 /  0
  Total          2321878        454625           19.58%             0 /  0 /  0

Usage peaks at 41% on M2 and drops below 14% from M4 up, so no layer
adjustment was changed. The table gives the timing through the stage.

===============================  ==============  ===========  ============
Figure                           After the tree  Routed est.  After repair
===============================  ==============  ===========  ============
Setup WNS at SS (ps)             7.1             -34.5        4.7
Setup TNS at SS (ps)             0               -1,044       0
Hold WNS at FF (ps)              10.8            5.5          14.8
Hold WNS at SS (ps)              27.0            19.2         26.9
Overflow                                         0            0
===============================  ==============  ===========  ============

The routed estimate cost 42 ps of setup against the placement estimate.
Repair fixed 169 setup endpoints (16 buffers, 54 resized cells) and 370
hold endpoints (217 hold buffers). The clock spread rose from 95.1 to
113.0 ps at SS with routed clock wires. The stage took 513 s with six
threads.

Not checked
===========

No congestion picture was made, since the table shows no hot layer.

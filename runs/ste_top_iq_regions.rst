======================
Top placement regions
======================

The top's floorplan makes four placement regions: the two I/Q stages at the
west and east ends of the spine's south edge, and the read registers of each
track store under the store's pin edge. In the first clock tree of the top
on the routed partition's views, the iq_clk tree was short and shallow
(0.70 ns of latency, 5,201 um of wire), and its leaf drivers lay over
x = 343 to 860 um. Both I/Q stages had been placed together in the west
half of the spine, and in the earlier back-end trial near x = 2,100 um.

Cause
=====

The scan stage swaps each register for its scan twin by deleting the
instance and making it anew under the same name. The new instance belonged
to no group, so every region lost all its members between the floorplan and
placement. The floorplan's DEF has a GROUPS section, and the DEF of the scan
stage has none. The placer then spread the 344 register cells freely.

Fix
===

* The scan swap reads the old instance's group before it deletes it and
  adds the twin to the same group. The partition has no regions, and a
  rebuild of it gave the same DEF and netlist as before.
* The layout check of the top holds every cell that a region's pattern
  matches inside the region's box. On the earlier trial's placement it
  fails all four regions, for example::

    check FAIL region_stage1: 128 of 128 cells matching u_iq_passthrough.stage1_q* outside the region
    check FAIL region_store_a_read: 44 of 44 cells matching u_track_store.u_store_a.read_data_q* outside the region

Results
=======

=============================  ======================  ======================
Figure                         Groups lost             Groups kept
=============================  ======================  ======================
Stage 1 registers, x           343 to 739 um           30 to 228 um
Stage 2 registers, x           578 to 860 um           2,675 to 2,871 um
Store read registers           anywhere                in their regions
iq_clk latency, tree           0.70 ns                 1.19 to 1.25 ns
iq_clk tree wire               5,201 um                7,536 um
=============================  ======================  ======================

The iq_clk tree now runs along the spine from the west port to both stages.
Its latency at the finished top is 1.158 to 1.341 ns at the slow corner and
0.495 to 0.572 ns at the fast one. The 128 paths from stage 1 to stage 2
now cross the spine, about 2.6 mm, and still keep 5.215 ns of setup slack
at the slow corner and 0.666 ns of hold slack at the fast one.

===============================
Top clock tree, routing and GDS
===============================

The top was taken from its placed database to a filled, routed design and
its GDS with the same stage scripts as the partition (``make cts-ste_top``
to ``make gds-ste_top`` and ``make final-image-ste_top``, or
``make backend-ste_top``). The four partitions enter as the routed
partition's abstract and timing views, and the GDS takes the partition's own
GDS for each of them. From the floorplan to the picture the top takes about
35 s on 4 threads. ``make backend-ste_top`` writes no views, since no level
places the top. The back end covers the global route of the top, so the
trial route of the placed top needs no make target of its own.

Settings
========

The top's back-end settings are the partition's with three differences:

================  =================  ==========================================
Setting           Top                Reason
================  =================  ==========================================
cts_max_skew      0.15 ns            0.10 ns cost 0.13 ns of setup and left the
                                     spread with the partitions as it was (see
                                     the record Top core_clk tree)
cts_spread_groups the two I/Q stages the iq_clk leaves should stay at both ends
hold_margin       0.05 ns            the sign-off read 10 ps less hold than the
                                     flow with 0.03 ns
================  =================  ==========================================

``route_adjustments`` keeps 0.15 on every layer, and ``flow_constraints``
gives the false path from ``scan_en`` to iq_clk that the placement stage
already set, so that every stage after the tree reads it after the SDC.

Global route overflow
=====================

With the committed floorplan one gcell edge overflowed on Metal5, beside
the south channel's mouth and one track over the adjusted capacity::

  violation type: Horizontal congestion
  	comment: capacity:22 usage:22 congestion:1
  	bbox = (1584.0000, 1152.0000) - (1591.2000, 1159.2000) on Layer -

The spot lies 124 um east of the channel's axis, in the spine's lowest
rows over the south-east partition's pin window. The soft blockages under
the mouths were 120 um wide, while the ports on the die's edge spread over
300 um about the axis (150 um either way), so the cells of the spine came up
to where the channel's wires fan out. The blockages now span the ports'
whole stretch (``channel_mouth`` is ``{300.0 5}``), 5 rows deep as before.
The global route then has no overflow, neither at first nor after repair,
and its tightest gcells are at 102% of what detailed routing can fill, at
x = 850 to 878 um. The channels, margins and pin places are as the
specification gives them.

Port buffers
============

The first quick sign-off failed one port::

  FAIL  electrical   18 of 19 items passed, 35 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready

The first repair of the placement stage had already buffered the long wire
from ``m_axis_tready`` (on the north edge, 1,100 um from the spine), so
``buffer_ports`` left that port alone, and timing repair after the tree took
the repair buffer out again. The top's placement now runs ``buffer_ports``
before its first repair, and the port keeps a buffer to the end. It put 221
buffers on inputs and 233 on outputs, against 198 and 233.

Results
=======

Setup is the worst slack at the slow corner and hold the worst slack at the
slow and the fast corner, both in ``func``. Area is the cell area without
fill, SRAMs and partitions.

=========  ========  =========  ========  =====  ======  =======  ======
Stage      Setup ns  Hold ns    Overflow  DRC    Cells   Area um2 Time s
                     slow/fast
=========  ========  =========  ========  =====  ======  =======  ======
place      0.179     -          -         -      -       -        5
           (ideal)
cts        0.265     0.217      -         -      17,595  316,203  7
                     0.050
grt        0.187     0.218      0         -      18,010  321,093  2
                     0.050
route      0.274     0.197      -         0      18,015  321,120  4
                     0.045
finish     0.274     0.197      -         0      18,015  321,120  2
                     0.045
eco        nothing to repair                                      2
gds                                                               5
=========  ========  =========  ========  =====  ======  =======  ======

Setup at the fast corner keeps 2.67 ns. Detailed routing ended without
violations, and no antenna violation is left after global or detailed
routing. The worst hold into the track stores is 0.421 ns (slow) and
0.136 ns (fast). The GDS holds every one of the DEF's 167,825 vias, the 472
signal pins on Metal2 (140), Metal3 (258) and Metal4 (74) with their labels,
and the TopMetal2 supply pins, and every master has a layout, the partition
included.

The hold margin changed these figures:

======================  =============  =============
Figure                  Margin 0.03    Margin 0.05
======================  =============  =============
Hold, fast, flow        0.035 ns       0.045 ns
Hold, fast, sign-off    0.025 ns       0.033 ns
Setup, slow, sign-off   0.279 ns       0.282 ns
Cells                   17,897         18,015
Area                    320,412 um2    321,120 um2
======================  =============  =============

Sign-off
========

The quick groups on the final files::

  PASS  electrical   19 of 19 items passed, 33 s
  PASS  slack        45 of 45 items passed, 33 s
          note: timed by the project's Liberty views as given, not flat: ste_partition
  figures: period_ns=8.474 setup_slack_ns=0.28249 hold_slack_ns=0.033321

By corner in ``func``:

======  ========  ========
Corner  Setup ns  Hold ns
======  ========  ========
slow    0.282     0.187
typ     2.222     0.093
fast    2.875     0.033
======  ========  ========

The worst hold is the release of the core reset
(``u_core_reset_sync.stage2_q``) into ``u_regularizer.neighbour_z_q[55]``,
a removal check at the fast corner.

Not checked
===========

Only the slack and electrical groups of the sign-off ran. Its clocks group,
which judges the port-skew window, and its routing, antenna, DRC, LVS, IR
drop and power groups were not run on the top.

The equivalence check proves the top's ``final.v`` equal to the RTL in both
jobs, with the partitions and the stores compared at their pins. It first
stopped at the partition's SRAM modules, because its reference took in the
partition's RTL. The partition is now a box in the reference too, and with
two clocks the functional job runs without the control rule, so glitches
on the clocks and resets of the top are not looked for there.

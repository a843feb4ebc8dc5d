=================================
Partition tracks in the floorplan
=================================

The partition's floorplan sourced the platform's track file and then made
its own tracks on Metal1 to Metal5, so each of these layers held two
patterns (on Metal2, x pitches of 0.42 and 0.48 um). The pin placer used
both, and pins of two ports ended a fraction of a track apart. Until now the
clock-tree stage mended this afterwards: it rebuilt the tracks and moved 142
of the 183 pins (see the record Partition routing tracks and pins). The top's
floorplan already lays one pattern.

Fix
===

* The floorplan removes the platform's grids on Metal1 to Metal5 before it
  lays the cells' grid (0.48 um in x, 0.42 um in y), as the top's does, and
  the pin placer then sees one pattern only.
* The clock-tree stage no longer rebuilds tracks or moves pins, and the two
  procedures that did it are gone.
* ``buffer_ports`` runs in the placement stage, ahead of timing-driven
  placement, so that the port buffers are placed with their paths instead of
  being legalized in after the fact. The top's placement does the same. It
  put 89 buffers on the partition's inputs and 81 on its outputs, the same
  ports as before.
* The layout check now holds both levels to one track pattern a direction
  and checks that no two port pins on one layer come closer than the layer's
  spacing.

Run on the placed partition from the old floorplan, the check fails as it
should::

  check FAIL tracks: layers without exactly one pattern in x and in y: {Metal1 Metal2 Metal3 Metal4 Metal5}
  check FAIL pin_spacing: 38 pairs of port pins closer than their layer's spacing {scan_en and scan_in[2] on Metal2 at 805.820 um, tile_data[25] and tile_data[60] on Metal2 at 955.400 um, tile_data[48] and tile_data[63] on Metal2 at 958.460 um}
  check: 2 failed

On the new floorplan all 25 items pass.

Results
=======

``make backend-ste_partition`` from the floorplan on. Setup is the worst
slack at the slow corner, hold the worst slack at the slow and the fast
corner. Area is the cell area without fill and SRAMs.

=====================  =====================  =====================
Figure                 Pins moved at the      One pattern in the
                       clock tree             floorplan
=====================  =====================  =====================
Pins moved after        142 of 183            none
placement
Setup, cts             0.988 ns               0.597 ns
Hold, cts              0.234 / 0.060 ns       0.220 / 0.050 ns
Setup, grt             0.985 ns               0.710 ns
Overflow, grt          0                      0
Setup, route           0.757 ns               0.584 ns
Hold, route            0.245 / 0.069 ns       0.245 / 0.064 ns
DRC after route        0                      0
Antenna violations     0                      0
Cells, final           29,304                 28,797
Area, final            501,399 um2            496,436 um2
=====================  =====================  =====================

The setup slack fell by 0.17 ns but stays well positive. The worst path
is now inside the normalizer (``u_normalizer.product_q[0]`` to
``u_normalizer.window_variance_q[27]``), where it was the control slot
into the running-sum SRAM, so the placement moved rather than the ports. The change stage found
nothing to repair, the GDS holds all 248,663 vias of the DEF and the 183
signal pins with their labels, and the equivalence check proves
``final.v`` equal to the RTL. A second build from the floorplan on gave a
DEF and netlist identical to the first.

The clock tree's own summary gives latencies of 1.30 to 1.43 ns (127 ps of
skew, against 113 ps before). Counted with the SRAMs' clock pins, the
finished design has 1.154 to 1.473 ns at the slow corner and 0.465 to
0.590 ns at the fast one.

Not checked
===========

Only the flow's own timing, the router's DRC and antenna counts and the
layout check were run here. A full sign-off of the partition was running on
the earlier files at the same time.

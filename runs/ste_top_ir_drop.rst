==========================================
Top IR drop, partition-edge antenna, taps
==========================================

The first full sign-off run of the top failed on static IR drop, on one
antenna and on the supply taps' pin shapes::

  fail drop/VDD: 11.331 % (at most 1.1), 136 mV at u_iq_passthrough.stage1_q[38]$_DFF_PP0_ (42.292, 1115.59)
  fail drop/VSS: 8.5763 % (at most 1.1), 103 mV at u_iq_passthrough.stage1_q[95]$_DFF_PP0_ (38.823, 1134.3)
  fail nets: 1 nets break an antenna rule: net3696 on Metal4 at u_partition_3/rst_n (ratio 308.54, at most 200.00)
  fail rule/topmetal2_pin_Offgrid: 32 of 'topmetal2_pin layer is Offgrid (All features are on a drawing grid of 5 nm)'

IR drop
=======

Cause
-----

The drop was in the spine, not in the partitions. In that run the
partitions' supply pins sat at about 10 mV (0.86%) and the spine at 31 to
136 mV. We solved the run's grid again from its own network and followed
the worst node back to the taps. Two faults add up along that path.

* Every fifth VDD rail and every fifth VSS rail lay under a Metal5 strap.
  Where Metal5 covers a rail, the grid puts no Metal1 to TopMetal1 stack on
  it, and the Metal1 to Metal5 connection gives one short stack for the
  whole length of the strap. So these rails were fed at one point, at
  x = 1,459.92 um, and the rail at y = 1,115.10 um carried its cells'
  current over 1,400 um of Metal1. That rail alone held 87 mV of the
  136 mV.
* The spine's TopMetal1 straps were not in line with the partitions' own
  straps, and the partitions' straps stopped 3.56 um short of their
  outline under an obstruction. So the spine was joined to the rest of the
  grid only through the channel's single 2.2 um TopMetal1 strap of each
  net, which carried 17.4 mA into the spine from the north and about as
  much from the south. The channel strap and its stack held the other
  53 mV.

Note that the top's IR analysis does model the partitions' TopMetal1 pins
as wires (54 um of pin between two TopMetal2 straps is 0.517 ohm in its
network), and each partition's load is drawn at one node joined to all
its pins at mid-height. Straps drawn by the top on top of those pins would
therefore be counted twice, so we did not draw them.

Fix
---

* ``flow/ste_top.tcl``, ``flow/top_pdn.tcl``: the spine's Metal5 is
  centred between a rail of each net (offset 9.45 instead of 8.0 um,
  0.57 um clear of both rails), so every rail gets its TopMetal1 stacks.
  The Metal1 to Metal5 connection is gone.
* ``flow/top_pdn.tcl``: the spine's TopMetal1 straps are laid in line with
  the partitions' regular straps, found in the abstract for each column of
  partitions (18 pairs west and 18 east, VSS first), and drawn on across
  the gap to the partitions' outline. The channel keeps one 2.2 um pair.
* ``flow/pdn.tcl``: the partition's TopMetal1 straps reach its outline
  (``-extend_to_boundary``), so the abstract leaves each strap's corridor
  open to the edge and the spine's strap meets it end to end. Drawn 2 um
  onto the partition's strap, the spine's strap was flagged by the router
  at 1.64 um from the abstract's obstruction (123 spacing violations), so
  it stops at the outline.

The partition's straps keep their width (2.2 um at 75.6 um). Its own drop
did not change, and the top meets its share without wider straps.

Results
-------

Both levels were checked with ``--only grid,power,ir``, the top with the
partition's new run (50.2 mW a partition, 243.4 mW in all). The sum is
that of ``scripts/ir_hierarchy.py`` over the two runs.

==========================================  ==================  ==================
Figure                                      Before              After
==========================================  ==================  ==================
Top, VDD                                    11.331% (136 mV)    0.602% (7.23 mV)
Top, VSS                                    8.576% (103 mV)     0.619% (7.43 mV)
Partition, VDD                              0.063% (0.751 mV)   0.063% (0.751 mV)
Partition, VSS                              0.056% (0.669 mV)   0.056% (0.669 mV)
Levels summed, times 1.25                   14.2%               0.85%
Worst at a partition's pins, times 1.25     not summed          0.553% (VDD)
Top detailed route                          0 violations        0 violations
Top worst setup, slow (route)               +0.274 ns           +0.450 ns
Top worst hold, fast (route)                0.045 ns            0.088 ns
Partition worst setup / hold fast (route)   +0.803 / 0.069 ns   +0.803 / 0.069 ns
==========================================  ==================  ==================

The worst points are now a buffer at the west end of the spine
(``load_slew894``, 584.7, 1,137.5) for VDD and an output buffer at its east
end (``output321``, 2,887.6, 1,156.5) for VSS. The partition's routing
check passes with its straps at the outline.

Antenna
=======

The abstract of a hardened block carries no antenna values, so the
router's repair never saw the long Metal4 wire into ``u_partition_3/rst_n``.
``flow/top_place.tcl`` now places an ``sg13g2_antennanp`` beside every
input of the partitions and beside every gate that a partition's output
drives, before the last legalization (847 diodes). The router's antenna
check reports 0 after global and detailed routing.

Supply taps
===========

A tap's x came from a fraction of the die's width and ended on 1 nm
(478.292 um for the pin's edge). ``flow/top_pdn.tcl`` now snaps the tap's
centre to the manufacturing grid (5 nm). The taps print as 483.290,
1,459.920 and 2,436.550 um, so the power sources of the sign-off
configuration, already given to 10 nm, stay as they were.

Sign-off
========

======================================  =======================================
Run                                     Result
======================================  =======================================
partition grid, power, ir, drc,         all pass, 13 min 20 s on a loaded
routing                                 machine
top grid, power, ir, antenna,           all pass but drc, 22 min 42 s (power
routing, drc                            alone 1,308 s)
======================================  =======================================

The top's DRC no longer reports the tap pins. It now fails on 6,144
``metal1_pin_Offgrid`` markers, 1,536 in each partition, inside the kit's
SRAMs of the partitions (for example at 2,845.72, 2,392.32 in
``u_partition_1``). The top treats a partition as a black box only when an
earlier run passed both drc and lvs on the same GDS, and the partition's
new run had no lvs, so the top's deck read the kit's SRAM layouts, which
the partition's own run sets aside as the kit's.

Not checked
===========

* The partition's lvs on its new GDS, and with it the top's DRC with the
  partitions as black boxes.
* The flat solve of both levels' grids from the six taps.
* The rest of the sign-off (timing, equivalence, LVS, gate-level
  simulation) after these changes.

================================
Flat IR solve of the hierarchy
================================

The supply of the chip enters at six TopMetal2 taps a rail, three on the
south edge and three on the north edge. TopMetal2 runs east to west, so
the current that goes north or south into the die runs in TopMetal1, which
inside each partition is the partition's own straps (2.2 um at 75.6 um, its
supply pins). Each level's sign-off run sees only half of that path. The
partition is fed over the whole length of its pins, and the top joins all
pins of a partition at one node that draws the partition's current. The
flat solve puts both grids into one database and feeds it at the taps
alone, as the chip will be fed.

Method
======

``make ir-flat`` runs ``scripts/ir_flat.py``, which takes three steps and
writes everything under ``build/hier_checks/ir_flat/``.

1. Merge (``scripts/ir_flat_merge.py``, in OpenROAD's Python). The top's
   ``final.def`` and the partition's ``final.def`` are read into two
   databases. For each of the four instances, every cell of the partition
   is created in the top as ``u_partition_N/NAME`` with the instance's
   orientation applied, its supply pins are joined to VDD or VSS, and
   every special wire, via and supply pin shape of the partition is copied
   with the same transform (a via the top lacks is made anew with the same
   rule and parameters). The partition instances are then removed. Every
   supply pin of the top is taken off and one 10 x 10 um pin is placed on
   each tap of ``signoff/ste_top.toml`` (``[power] sources``). A tap that
   does not lie on a TopMetal2 wire of its net fails the check.
2. Cell power (``scripts/ir_flat_power.tcl``, in OpenSTA, the timer that
   OpenROAD also uses for the sign-off's power). The top's and the
   partition's final netlists are linked with both SPEFs, the virus run's
   activity (``build/hier_checks/virus_power/virus.activity``) is annotated
   on the flat netlist as in the virus power check, and the power of every
   leaf cell is written at the typical corner. The list is then scaled so
   that its sum is ``IR_VIRUS_MW`` times 1.25. The run gives the spread of
   the power over the cells, and the sign-off's virus figure gives the
   total.
3. Solve (``scripts/ir_flat.tcl``, in OpenROAD). One session a rail, side by
   side, reads the flat database, gives each cell its power and runs
   ``analyze_power_grid``. Layer and via resistances are the kit's, from the
   technology LEF. The check fails when a name of the power list finds no
   cell, when the power drawn is not the target, or when the solver does not
   report every shape of the net as connected.

The worst cell pin of each rail is judged against 2% of 1.2 V (24 mV). The
summed figure of ``scripts/ir_hierarchy.py`` is printed beside it.

Results
=======

The run of ``make ir-flat`` with the default ``IR_VIRUS_MW`` of 243.2 mW,
on the virus run's activity of the final netlists (``virus.activity`` of
12:39, 135,455 nets)::

  ir flat: activity build/hier_checks/virus_power/virus.activity, 135455 nets, sha256 3056cd264bbf
  ir flat: virus power 243.2 mW (IR_VIRUS_MW), times 1.25: 304.0 mW
  ir flat: merge 13 s, 544 MB: 338392 cells, 676800 supply pins, 24712 wires, 121072 vias, 668 pin shapes; 396094 cells, build/hier_checks/ir_flat/flat.odb 132 MB
  ir flat: power session 63 s, 1318 MB: 135455 of 135455 nets of the run annotated, 134615 cells, 246.4 mW
  ir flat: the run's 246.4 mW on 134615 cells scaled by 1.2338
  ir flat: VDD solve 89 s, 2028 MB, 396112 cell pins
  ir flat: VSS solve 93 s, 2019 MB, 396094 cell pins
  ir flat: FAIL: VSS 2.025% (24.30 mV) at FILLER_22_5956 (2889.36, 1156.68), above 2.0%

=====  ==================  ==================  ==================  ==================
Rail   Flat, times 1.25    Worst partition     Summed, times 1.25  Limit
                           cell, flat
=====  ==================  ==================  ==================  ==================
VDD    1.707% (20.48 mV)   1.464% (17.57 mV)   0.723% (8.68 mV)    2% (24 mV)
VSS    2.025% (24.30 mV)   1.552% (18.62 mV)   0.933% (11.20 mV)   2% (24 mV)
=====  ==================  ==================  ==================  ==================

The worst cell of both rails lies in the top's own logic at the east end of
the spine (``FILLER_21_5947`` at 2,886.7, 1,152.9 um on VDD and
``FILLER_22_5956`` at 2,889.4, 1,156.7 um on VSS), the same cells that the
summed check finds worst. The flat drop there is 2.2 to 2.4 times the
summed one, and VSS misses the 2% by 0.3 mV. The locked per-level limits
are still met (top 0.747%, partition 0.063%), so the gap lies between the
levels. The partitions' cells reach 17.6 mV (VDD) and 18.6 mV (VSS), at
their edges next to the spine.

The cells draw 52.8 mW (the top's own logic) and 62.8 mW (each partition)
of the 304.0 mW. The virus figure was then still being reconciled, so it is a
make variable, and the solve is linear in the current. With the own
method's present total of 246.4 mW (``--virus-mw 246.4``, run in
``build/h_ir/flat246``) the same solve gives 1.729% on VDD (20.75 mV) and
2.052% on VSS (24.62 mV), at the same cells.

An earlier activity file of the same run (66,970 nets of the RTL run,
annotated where the names matched, 408.9 mW before scaling) put much more
of the power into the partitions and gave 2.09% (VDD) and 2.05% (VSS), with
the worst cells at hot spots on the die's west and east edges inside the
partitions. The figure therefore moves by a few tenths of a percent with
the spread of the power, and it stays near the limit with either file.

.. image:: ../doc/images/ir/flat_straps22_VDD.png
.. image:: ../doc/images/ir/flat_straps22_VSS.png

Where the drop comes from
=========================

The maps show the drop rising steadily from the north and south edges to
the spine. Three parts add up along the path from a tap:

* About 5 mV along the tap's own TopMetal2 strap. Each of the three taps on
  an edge feeds about 42 mA into a 10 um strap, and the cells of the
  partitions' outer rows sit 5.0 mV (VDD) and 5.3 to 6.1 mV (VSS) down, at
  every x.
* About 12 to 14 mV more from the edge to the partitions' inner edges, in
  TopMetal1. Across a south partition 55 VDD straps (121 um of TopMetal1 in
  all) carry the south half of the current, 127 mA, over about 1,230 um.
  For a load spread evenly along the way that is 0.021 ohm/sq x 1,230 um /
  121 um x 127 mA / 2, or 13 mV.
* A few mV more inside the spine, which is fed only from the ends of the
  partitions' straps and the channel strap, and whose east end is worst.

The top's own run sees the first and the last part, and of the second only
the spine's share. It draws each partition's current at one node joined to
all the partition's pins (record "Top IR drop, partition-edge antenna, taps", section Cause), so
the TopMetal1 between a partition's middle and the spine carries only the
spine's current there. In the flat solve it also carries the current of the
partition cells along the way. The partition's own run is fed over the
whole length of its straps and sees none of it. This is the risk of case S3
of the design review.

Run time and memory
===================

=============================  ==========  ===========
Step                           Time        Peak memory
=============================  ==========  ===========
Merge (OpenROAD Python)        13 s        0.54 GB
Cell power (OpenSTA)           63 s        1.3 GB
Solve, VDD and VSS together    93 s        2.0 GB each
``make ir-flat``               172 s       4 GB in all
=============================  ==========  ===========

The flat database holds 396,094 cells (fill and decap included, 134,615 with
power) and 132 MB on disk. The solves run with two threads each.

Bad input
=========

``make hierarchy-rejects`` (through ``ir-rejects``, 14 s) moves the first
VDD tap 15 um north, off its strap and between two straps of the grid, in a
copy of the sign-off configuration. The merge stops::

  ir flat: FAIL: tap of VDD at 483.29, 85.24 um lies on no TopMetal2 wire of VDD

The summed check is given a copy of the top's run with one filler of the
top's own logic at 20 mV on VSS. The old sum, taken only at the partitions'
pins, would have passed it::

  ir hierarchy: FAIL: VSS 2.083% at FILLER_22_5956 (2889.36, 1156.68) in the top's own logic, above 2.0%

Not checked
===========

* Decap and fill cells draw no current in the solve, as their leakage is not
  in the netlist. Pads are not modelled, so each tap is an ideal source.
* Cell power is at the typical corner, from the activity as the virus power
  check makes it, with that method's limits (record "Checks across the
  hierarchy", section Virus against workload). The activity file is being
  remade while the virus figure is reconciled, and the flat figure must be
  run again on its final form.
* Current density (electromigration) in the flat grid was not judged.
* The activity file was remade after these runs. The repaired grid below
  was solved on the final one.

Repair: partition straps 4.4 um wide
====================================

The TopMetal1 leg was the one to shorten, since the taps and their
TopMetal2 straps are fixed by the chip and TopMetal2 runs east to west. As
a bound, the VSS solve with TopMetal1's sheet resistance halved (as for
every TopMetal1 strap twice as wide, ``build/h_ir/whatif``) gave 17.8 mV
(1.49%) in place of 24.30 mV. So the partition's TopMetal1 straps, and the
extra pairs over the lane array, were drawn 4.4 um wide in place of 2.2 um,
at the same 75.6 um pitch (``flow/ste_partition.tcl``). The spine's straps
take their width from the partition's abstract and follow. The partition
routes no signal on TopMetal1, so its routing did not change beyond the
router's usual noise (28,991 cells after routing against 28,987).

Both levels were then built again from an empty ``build/`` and signed off
in the run of record "Release 1.0", which also ran ``make ir-flat`` on the
final activity (246.6 mW before scaling, scaled to 308.0 mW)::

  rail   flat %  flat mV where (flat)                                    summed % where (summed)
  VDD     0.961    11.53 FILLER_17_1186 (600.0, 1137.8)                     0.570 FILLER_17_1186
  VSS     1.271    15.25 FILLER_22_5951 (2887.0, 1156.7)                    0.679 FILLER_22_5951
  ir flat: PASS at 308.0 mW

=================================  ===================  ===================
Figure, times 1.25                 Straps 2.2 um        Straps 4.4 um
=================================  ===================  ===================
Flat solve, VDD                    1.707% (20.48 mV)    0.961% (11.53 mV)
Flat solve, VSS                    2.025% (24.30 mV)    1.271% (15.25 mV)
Summed check, worst node           0.933% (VSS)         0.679% (VSS)
Top's own run, worst rail, 1x      0.747%               0.543%
Partition's own run, worst, 1x     0.063%               0.040%
Partition setup / hold (ns)        +0.908 / +0.069      +0.885 / +0.077
Top setup / hold (ns)              +0.429 / +0.039      +0.463 / +0.035
Flat setup / hold (ns)             +0.416 / +0.042      +0.456 / +0.039
=================================  ===================  ===================

The left column is the run of 12:39 above (virus power 243.2 mW) and the
final sign-off runs before the change. The right column is the release run,
in which setup and hold of both levels were timed again by the sign-off in
func and shift at the slow, typical and fast corners, and flat by ``make
flat-timing``. The worst cells are still at the two ends of the spine, now
with the partitions' inner rows at about 12 mV. Maps of the flat solve and
of both levels' own runs after the change:

.. image:: ../doc/images/ir/flat_VDD.png
.. image:: ../doc/images/ir/flat_VSS.png
.. image:: ../doc/images/ir/ste_top_straps44_VDD.png
.. image:: ../doc/images/ir/ste_top_straps44_VSS.png
.. image:: ../doc/images/ir/ste_partition_straps44_VDD.png
.. image:: ../doc/images/ir/ste_partition_straps44_VSS.png

Since release 1.1 the solve takes its power from the virus-power run that it
scales (``IR_VIRUS_POWER``, the run's ``virus_power.json``) instead of a
figure typed into the make file, and fails if that run is missing or did
not pass.

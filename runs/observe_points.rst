=================================
Observe points on the SRAM inputs
=================================

Every SRAM wrapper now takes the nets on its macro's inputs into XOR trees
and scan flops behind a clock gate on ``test_mode`` (specification, section
"Test", "Observe points"). Both levels were laid out again from the
changed RTL, and the pieces of the sign-off were run on that build. No full
``make signoff`` and no record run were made.

Runs
====

On one build of the working checkout, both levels built by ``make
backend-ste_partition`` and ``make backend-ste_top`` (under a minute each),
then:

* ``make equiv-ste_partition equiv-ste_top``
* ``signoff run signoff/ste_partition_125.toml --only bench`` and the same
  for the top, each with an ``--out`` folder of its own
* ``signoff run ... --only slack,electrical,power,ir`` on each level
* ``make scan-shift`` with ``CHECK_PARTITION_NETLIST`` and
  ``CHECK_TOP_NETLIST`` on the final netlists
* ``make virus-power power-target power-breakdown bist-paths gate-paths``
* ``make handoff-ste_top check-pins``
* ``make ir-flat ir-hierarchy`` with both levels' runs above

Release 4.0 was built again from its commit beside it for the hold-loss
and clock-tree comparisons, and gave the record's figures.

Results
=======

==============================  ===================  ===================
Figure                          Release 4.0          Observe points
==============================  ===================  ===================
Partition synthesized cells     22,369               22,611
Top synthesized cells           9,420                9,638
Partition setup / hold          +0.773 / +0.056 ns   +0.946 / +0.075 ns
Top setup / hold                +0.490 / +0.084 ns   +0.522 / +0.087 ns
Flat setup / hold               +0.503 / +0.081 ns   +0.528 / +0.089 ns
Partition utilization as sized  0.513                0.516
Scan chains of a partition      1,077 x 3, 1,075     1,081 x 3, 1,079
Clock gates                     117 and 77           121 and 79
Workload power                  139.33 mW            140.37 mW
Self-test power                 76.55 mW             78.02 mW
Virus power                     216.74 mW            217.70 mW
Top hold loss at 99%            0.090 ns             0.107 ns
Flat IR at 1.25 x virus         0.880 / 1.217%       0.883 / 1.110%
BIST pins, partition            +3.31 / +0.175 ns    +3.15 / +0.18 ns
BIST pins, top                  +2.40 / +0.149 ns    +2.69 / +0.15 ns
==============================  ===================  ===================

Equivalence of both final netlists with the RTL, both benches (13 and 16
items), the scan shift of every chain, slack and electrical at every corner
in both modes, the sign-off's power and IR, the pins, the BIST and gate
paths and the flat timing and IR all pass. The summed IR from these
``--only`` runs reads 0.280% (VDD) and 0.364% (VSS), against 0.717% from
release 4.0's record runs.

The workload rose by 1.04 mW. The trees and the observe flops' data pins
draw 0.26 mW of it. The rest is the clock trees (28.00 to 28.99 mW), since
the partition's tree grew from 962 to 981 buffers, where release 4.0 laid
at the same density gives 947: the new gates and flops follow their trees
toward the drivers of the macros' inputs, up to 650 um from the macro, and
the tree reaches them there. Gating the busiest tree's leaves (the search
tile's addresses and enables) would save about 0.05 mW, so the leaves are
left ungated. Fencing each wrapper's observe flops beside its macro made
the partition's tree larger (1,004 buffers) and the global route overflow,
and was dropped.

At place density 0.58 the partition overflowed one vertical gcell edge in
the normalizer by one track at global route (capacity 5, usage 6), the
spot that overflowed with the self-test at 0.60. At 0.57 it routes clean.

The top's hold loss from global to detailed route now exceeds its margin
of 0.10 ns at 99% of the endpoints. The worst losses are at the track
stores' data, mask and address pins, whose nets now also reach the observe
trees that the placer put toward the regularizer. These pins carry the
SRAM margin on top (0.20 ns in all), and 9 of 6,190 endpoints lost more
than their own margin, against 12 of 6,489. A margin of 0.11 ns overflowed
one gcell edge at global route. The figure is left open.

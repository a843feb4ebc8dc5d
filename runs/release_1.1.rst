=============
Release 1.1
=============

Release 1.1 is release 1.0 with the gated-point count in the status
record, made as an ECO on release 1.0's routed top (run record "Gated-point
count on the routed top"). It is built from commit 39ed800. Every figure of
the README's table comes from the runs below, made on one build from an
empty ``build/``.

Runs
====

The runs, from the project's root:

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` at 1b62809, from an empty ``build/``
2. the same command at 2806d50, on the build of run 1
3. the same command at 39ed800, from an empty ``build/``
4. ``signoff run signoff/ste_partition.toml --release -j 4 --out build/signoff_release/ste_partition``
5. ``signoff run signoff/ste_top.toml --release -j 4 --out build/signoff_release/ste_top``
6. ``signoff run signoff/ste_top_gated_count.toml --release -j 4 --out build/signoff_release/ste_top_gated_count``

====  ========  ========  ===================================================
Run   Started   Took      Result
====  ========  ========  ===================================================
1     00:22:16  2,363 s   stopped: changed top SIGNOFF FAIL (rebuilt)
2     01:09:24  2,274 s   stopped: changed top SIGNOFF FAIL (rebuilt)
3     02:22:29  3,983 s   exit 0, all three SIGNOFF PASS, own checks pass
4     03:02:35  1,106 s   SIGNOFF PASS
5     03:02:35  1,321 s   SIGNOFF PASS
6     03:02:35  1,492 s   SIGNOFF PASS
====  ========  ========  ===================================================

Runs 1 and 2 passed the partition and release 1.0's top and failed only the
changed top's rebuilt check, on its committed views. Run 1 made the
hand-off before the sign-off, and ``handoff-gated`` then built the change
inside the sign-off's own make. That make had taken its keys before the
partition was routed, so it built the top once more against the
partition's placed views, and the change on that top (its start showed
18,653 cells and a clock latency of 1.41 to 1.75 ns, against 18,621 cells
and 2.05 to 2.42 ns). The hand-off of the change came from there::

  eco_start: 18653 cells, 321797 um2 of cells
  eco: clock latency core_clk slow 1.411 to 1.750 ns, skew 0.339 ns

The sign-off's make then built the levels again in makes of their own, as
intended, and signed off the right databases, but the changed top's
committed views no longer matched. Run 2 went on from the same build after
those views had been replaced with run 1's, which were the wrong ones. We
found the cause by comparing the change's stage logs of runs 1 and 2. The
fix (commit f84dd22) builds the change in a make of its own, like the
levels, and run 3 started again from an empty ``build/``. A build of the
hand-off alone from an empty folder with the fix gave the change's right
start (18,621 cells) before run 3 began.

The figures that runs 1 and 2 recorded for the three configurations are the
same as run 3's, and ``runs/signoff.csv`` did not change.

Verdicts
========

::

  SIGNOFF PASS ste_partition: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS ste_top-gated_count: 32 passed; not applicable: faults, record
  SIGNOFF PASS ste_partition: 31 passed; not applicable: frozen, levels, faults      (--release)
  SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, faults                    (--release)
  SIGNOFF PASS ste_top-gated_count: 33 passed; not applicable: faults               (--release)

The release runs started as soon as the recorded sign-off runs of run 3 had
ended, beside its own checks, each with an output folder of its own, and
their times include that sharing of the machine's 15 cores. The partition
and release 1.0's top give the same figures as in release 1.0.

Figures
=======

=========================  ======================  ======================  ======================
Figure                     Partition               Top, release 1.0        Top, release 1.1
=========================  ======================  ======================  ======================
Setup slack, slow          +0.885 ns               +0.463 ns               +0.464 ns
Hold slack, fast           +0.077 ns               +0.035 ns               +0.036 ns
Power, virus, typical      50.94 mW                246.24 mW               247.01 mW
Static IR drop, worst      0.040%                  0.544%                  0.546%
Cells, synthesized         24,267                  13,923                  14,470
Cells, placed              28,991                  18,621                  19,397
Mutants, all               27 of 30                29 of 30                29 of 30
Mutants, control           19 of 20                16 of 20                16 of 20
Coverage, lines            99.5%                   99.7%                   99.7%
Coverage, branches         98.4%                   97.6%                   97.6%
Frozen check                                                               0 moved, removed or
                                                                           resized; 776 added;
                                                                           1,511 nets rerouted
=========================  ======================  ======================  ======================

Point time (1,152 cycles), frame rate (400.1 frames/s) and die
(7,394,787 um2) are the same for both tops.

The project's own checks, from run 3:

=====================  ===============================  ===============================
Check                  Release 1.0's top                Release 1.1's top
=====================  ===============================  ===============================
``scan-shift``         20 chains clean; top 887, 887,   20 chains clean; top 887, 887,
                       886, 257                         1,007, 257
``four-state``         pass (RTL, synthesized, final)   pass (RTL, synthesized, final)
``flat-timing``        setup +0.456 ns, hold +0.039 ns  setup +0.444 ns, hold +0.039 ns
I/Q input hold, fast   +0.039 ns (``iq_in_data[60]``)   +0.039 ns (``iq_in_data[60]``)
``virus-power``        246.57 mW against 172.67 mW      247.34 mW against 173.50 mW
``virus-figures``      pass, window 49,206 cycles,      pass, window 49,206 cycles,
                       lanes 0.3848                     lanes 0.3848
``ir-hierarchy``       VDD 0.571%, VSS 0.680%           VDD 0.573%, VSS 0.683%
``ir-flat``            at 308.2 mW: VDD 0.961%,         at 309.2 mW: VDD 0.964%,
                       VSS 1.272%                       VSS 1.277%
``ir-maps``            drawn                            drawn, ``doc/images/ir/gated_*``
=====================  ===============================  ===============================

The partitions' chains (4 x 1,046, 1,046, 1,046, 1,043) pass in both. Both
flat solves now take their power from the virus-power run that they scale,
so release 1.0's is at 308.2 mW where release 1.0's record used a typed
246.4 mW (308.0 mW); its VSS figure moves from 1.271% to 1.272%.

Fresh clone
===========

The test command was run as a new user would, from a fresh clone of commit
c824da8 in ``/tmp``, by ``.ci/run`` under ``env -i`` with only ``PATH``,
``PDK_ROOT`` and ``FLOW_HOME`` passed and an empty home folder. It ran to
its end in 713 s with no error: the function checks of the partition, the
top (with mutants and coverage) and the changed top, the partition's flow
through global placement with its layout checks, the equivalence of the
placed netlist with the RTL, and the early checks of both levels. The lock
check had no lock beside the clone, as expected.

Not run
=======

The flow's own ``make lvs`` was not run, since it fails as installed; the
sign-off's LVS stands. The stricter antenna deck of the kit was not run on
either top's GDS. The frame number's wrap is not simulated.

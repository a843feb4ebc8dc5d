=============
Release 2.0
=============

Release 2.0 is the 125 MHz grade of the block: ``core_clk`` at 8.0 ns
instead of 8.474 ns, on release 1.x's outline and pins, with the gated
count of release 1.1 now built from the sources, spare cells at both levels
and a hold-repair margin set from a measurement. The plan and its review
are in the specification (section "Timing at 8.0 ns") and the design review
(rows H1 to H7), and the builds that closed it in the run record "Closing
at 8.0 ns". Every figure of the README's table comes from the runs below,
made at commit 9859859 on one build from an empty ``build/``.

Runs
====

From the project's root of a fresh checkout of 9859859:

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``, from an empty ``build/``
2. ``signoff run signoff/ste_partition_125.toml --release -j 5 --out build/signoff_release/ste_partition_125``
3. ``signoff run signoff/ste_top_125.toml --release -j 5 --out build/signoff_release/ste_top_125``

and in the working checkout at ded7399, whose RTL, bench and
configurations' function checks are 9859859's:

4. ``make mutant-draws SIGNOFF_CORES=12``

====  ========  ========  ===================================================
Run   Started   Took      Result
====  ========  ========  ===================================================
1     10:02:54  3,319 s   exit 0, both SIGNOFF PASS, every own check passes
2     10:42:22  997 s     SIGNOFF PASS
3     10:42:22  1,287 s   SIGNOFF PASS
4     09:24:57  1,544 s   exit 0, all six draws reach both bars
====  ========  ========  ===================================================

The release runs started once run 1's sign-off runs had ended, beside its
own checks, each with an output folder of its own.

Verdicts
========

::

  SIGNOFF PASS ste_partition_125: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS ste_top_125: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS ste_partition_125: 31 passed; not applicable: frozen, levels, faults   (--release)
  SIGNOFF PASS ste_top_125: 32 passed; not applicable: frozen, faults                 (--release)

``signoff lock`` passes in both: ``tb/`` and ``model/`` equal the locked
bench, and both configurations include the grade's locked limits.

Figures
=======

From ``runs/signoff.csv`` and the reports of run 1:

===================================  ===================  ===================
Figure                               ste_partition_125    ste_top_125
===================================  ===================  ===================
Setup slack, slow (ns)               +0.706               +0.334
Hold slack, fast (ns)                +0.053               +0.127
Synthesized cells                    24,277               14,307
Cell area (um^2)                     502,658              343,597
Virus power at sign-off (mW)         54.1 (own virus)     262.7 (with partitions)
IR drop at the virus power           VDD 0.038%           VSS 0.564%
Die (um^2)                           1,449,677            7,394,787
Point time, frame rate               \-                   1,152 cycles, 423.86 frames/s
Mutants, default draw                27/30, 19/20         29/30, 16/20
Coverage, lines and branches         99.5%, 98.4%         99.7%, 97.6%
===================================  ===================  ===================

The worst paths: in the partition the sample window's kernel sample into
lane 5's product (+0.706 ns), at the top the east track store's read into
``read_data_q[26]`` (+0.334 ns). The top's worst hold is a register to
register path inside ``u_config`` (+0.127 ns at the fast corner, in both
modes); the flat check's worst hold is +0.101 ns, and its worst I/Q input
+0.160 ns.

Own checks of run 1:

* scan shift: both levels pass, 20 chains (partition 1,046, 1,046, 1,046
  and 1,043 flops; top 927, 927, 927 and 257), 19,762 scan flops on them;
* four-state: the RTL, the synthesized and the final netlists give the
  first status record at cycle 3,050 with no control output unknown;
* flat timing::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.326      0.000      0.345      0.000
    func   fast        2.488      0.000      0.101      0.000
    shift  slow       19.263      0.000      0.345      0.000
    shift  fast       25.892      0.000      0.101      0.000
    iq_in_data hold func fast +0.160 ns, worst of 128 endpoints

* virus power: 263.07 mW against 184.85 mW for the workload (ratio 1.42),
  gate level at the typical corner with ``core_clk`` at 8.0 ns;
* virus figures: all 11 within their bounds (lane registers 0.385 of their
  bits a cycle, every SRAM class and the I/Q bus in every cycle of the
  49,206-cycle window);
* IR drop of the hierarchy at 1.25 times the virus power (328.8 mW)::

    rail   flat %  flat mV where (flat)                       summed % where (summed)
    VDD     1.067    12.81 FILLER_17_1162 (589.9, 1137.8)        0.646 FILLER_17_1162
    VSS     1.340    16.08 FILLER_22_5941 (2883.8, 1156.7)       0.704 output258

* pins: ``pins: ste_partition: PASS: 185 pins equal`` and
  ``pins: ste_top: PASS: 474 pins equal`` against release 1.x's abstracts;
* hand-off: ``handoff: 0 of 37 files differ from handoff/manifest.txt``.

The IR maps of the run are ``doc/images/ir/release_2.0_*.png``. The grid
did not change from release 1.x, so there was no repair and no map
before one; the maps before release 1.0's repairs stay beside them.

Against release 1.2
===================

=========================  ===================  ===================
Figure                     Release 1.2          Release 2.0
=========================  ===================  ===================
Core clock                 8.474 ns (118 MHz)   8.0 ns (125 MHz)
Setup, partition / top     +0.885 / +0.464      +0.706 / +0.334
Setup, flat hierarchy      +0.444               +0.326
Hold, partition / top      +0.077 / +0.036      +0.053 / +0.127
Frames a second            400.1                423.86
Virus power, gate level    247.3 mW             263.07 mW
Flat IR, worst rail        1.277% (VSS)         1.340% (VSS)
Top's own IR               0.546%               0.564%
Top cells (area)           334,218 um^2         343,597 um^2
Spare cells                none                 294 and 196
=========================  ===================  ===================

What was not run or stays open
==============================

* The test command (``.ci/run``, which runs ``make ci``) from a fresh clone
  of 1ef1fc7, the commit that records these runs, with only ``PATH``,
  ``PDK_ROOT`` and ``FLOW_HOME`` set and an empty home folder, ended with
  exit 0 in 733 s; its wrap run took 51.9 s.
* The wrap run (``make bench-wrap``) runs inside the test command on the
  top at the RTL level only, not at gate level.
* The kit's stricter antenna deck was not run on the GDS of either level.
* The sign-off's check of the partition's netlist against the RTL leaves
  120 of 13,393 compare points (lane products) to 20,000 random cycles,
  against 248 in release 1.2, and that of the top 55 of 10,324
  (regularizer products).
* No test was added for the mutants that survive the draws, because the
  bench is locked for this release.

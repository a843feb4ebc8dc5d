===========
Release 4.0
===========

Release 4.0 adds a memory self-test of the 18 SRAMs inside both levels. A
controller in each partition tests its four macros and one in the top the
two track stores, with March C- over a solid and an alternating background
through the macros' own BIST inputs, the search tile written on each port
and read on the other. ``mbist_done`` answers 10,253 cycles after
``mbist_start`` rises, and each memory's first failure stays in scan flops
for an unload. Release 3.0's timing, power, outline and pins are kept: the
workload draws 139.33 mW against 139.41 mW. The plan is the specification's
section "Memory self-test", and its review rows M1 to M17 of the design
review. Every figure of the README's table comes from the runs below, made
on one build from an empty ``build/`` at commit 4c3134b.

Runs
====

From the project's root of a fresh checkout of 4c3134b:

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10``, from an empty ``build/``
2. ``signoff run signoff/ste_partition_125.toml --release -j 3 --out build/signoff_release/ste_partition_125``
3. ``signoff run signoff/ste_top_125.toml --release -j 5 --out build/signoff_release/ste_top_125``,
   repeated as 3b with ``-j 8 --out build/signoff_release/ste_top_125_2``
4. ``make bench-mbist bench-mbist-gates`` with the SRAM models of 3ccfc16, then, from the
   working checkout on run 1's build, ``make mbist-pictures clock-pictures``

====  ========  ========  ======================================================
Run   Started   Took      Result
====  ========  ========  ======================================================
1     04:37:00  3,909 s   exit 0, both SIGNOFF PASS, every own check passes
2     05:09:56  1,707 s   SIGNOFF PASS
3     05:26:03  1,668 s   SIGNOFF FAIL: one mutant's bench stopped from outside
3b    05:55:01  1,137 s   SIGNOFF PASS
4     05:46:20  279 s     every self-test run passes (section "Tests")
====  ========  ========  ======================================================

Run 3 failed only because a cleanup of stray self-test benches of our own,
stopped by the name of their program, also stopped the bench of one
mutant of the sign-off's check (``error run: mutant 16 was stopped from
outside: the bench exited with -15``); its other 31 checks passed. Run 3b
repeated it unchanged.

Runs 2 and 3 started once run 1's sign-off run of each level had ended,
beside its own checks, each with an output folder of its own. The mutant
draws at the default draw and seeds 2 and 3 ran in the working checkout
beside them, on the same RTL and bench (``make mutant-draws``). A first
record run at a68cd96 was stopped five minutes in, when the SRAM models
took the datasheet's rule on ``BIST_EN`` (section "Along the way"); one of
its processes, which the stop missed, wrote a failing line of its virus run
into run 1's log before it ended. Run 1's own virus run passed, and its
hand-off equals the committed files.

Verdicts
========

::

  SIGNOFF PASS ste_partition_125: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS ste_top_125: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS ste_partition_125: 31 passed; not applicable: frozen, levels, faults   (--release)
  SIGNOFF PASS ste_top_125: 32 passed; not applicable: frozen, faults                 (--release)

``signoff lock`` passes: both configurations include the grade's locked
limits, which this release leaves as they were.

The self-test
=============

The plan was written before any RTL and reviewed against the requirements,
the plan and the SRAMs' datasheets, Liberty views and models (design
review, rows M1 to M15). Two faults were high: the records could not have
been read, since an unload needs ``test_mode``, which changes only in
reset, and the plan had cleared them on ``rst_n`` (M1); and holding the
functional logic in reset would have held the wrappers' read registers
too, so that every good die failed (M2). Both were fixed in the plan first.

Each controller (``ste_mbist``) runs its macros side by side, a partition 4
passes of 2,560 operations (the search tile written on port A and read on
port B, then the other way round) and the top 2 of 5,120, so a partition's
``mbist_done`` rises 10,248 cycles after its start and the top's 10,253
after its port's, against the budget of 100,000. The bench's own March C-
reference predicts each injected fault's first failing read. From run 4's
fault runs at the RTL (``make bench-mbist``)::

  info: fault test 1 of 14: site 0 (kernel strip) word 37 bit 5 stuck at 0: first failure at address 37, pass 0, M2
  info: fault test 2 of 14: site 1 (search tile) word 5 bit 20 stuck at 1: first failure at address 5, pass 0, M1
  info: fault test 3 of 14: site 2 (running sums) word 128 bit 47 cannot rise: first failure at address 128, pass 0, M2
  info: fault test 4 of 14: site 3 (correlation map) words 3 and 67 decode to one word: first failure at address 67, pass 0, M1
  info: fault test 5 of 14: site 0 (kernel strip) a change of word 90 bit 12 inverts it in word 91: first failure at address 91, pass 0, M1
  info: fault test 5 of 14: site 1 (search tile) port B reads bit 7 as 1: first failure at address 0, pass 0, M1
  info: fault test 5 of 14: site 2 (running sums) word 255 bit 0 stuck at 1: first failure at address 255, pass 0, M1
  info: fault test 5 of 14: site 3 (correlation map) word 0 bit 15 stuck at 0: first failure at address 0, pass 0, M2
  info: fault test 2 of 8: site 5 (search tile) word 5 bit 20 stuck at 1: first failure at address 5, pass 0, M1
  info: fault test 3 of 8: site 10 (running sums) word 128 bit 47 cannot rise: first failure at address 128, pass 0, M2
  info: fault test 4 of 8: site 15 (correlation map) words 3 and 67 decode to one word: first failure at address 67, pass 0, M1
  info: fault test 5 of 8: site 16 (track store) word 511 bit 63 stuck at 0: first failure at address 511, pass 0, M2
  bench mbist: ste_partition: test=mbist_faults, start own: PASS, wall time 2.3 s
  bench mbist: ste_top: test=mbist_faults, start own: PASS, wall time 9.9 s

The sign-off's benches run test=mbist and test=mbist_faults on bench-only
models of the five macros (``tb/ste_sram_models.sv``), written from the
datasheets, whose faults the bench arms through a package, since the
sign-off's bench may not reach inside the design. There the ports alone
are judged: the exact count, quiet outputs, and ``mbist_fail`` with each
faulty test and without it in the clean one. The records are read by our
own runs: ``make bench-mbist`` at the RTL, where modules bound into every
macro also check every BIST input against the March sequence, and ``make
bench-mbist-gates``, which runs both tests on the final netlists from the
sign-off's four starts and judges the ports and the BIST inputs.

Worst BIST paths
================

From ``make bist-paths`` on run 1's layout, func mode, 5% OCV (the worst
endpoint of each report, slow for setup and fast for hold)::

  ste_partition slow  u_search_tile.u_macro/A_BIST_DIN[30]                   9.87    6.56    3.31 (MET)
  ste_partition fast  u_map.u_macro/A_BIST_MEN                                0.78    0.95    0.17 (MET)
  ste_top slow        u_track_store.u_store_a.u_macro/A_BIST_REN              9.69    7.29    2.40 (MET)
  ste_top fast        u_track_store.u_store_b.u_macro/A_BIST_ADDR[2]          1.13    1.28    0.15 (MET)
  bist paths: ste_partition slow: PASS: latest BIST_EN arrival 3.635 ns, bound 16.000 ns
  bist paths: ste_top slow: PASS: latest BIST_EN arrival 5.294 ns, bound 16.000 ns

The inputs of the BIST pins have more than 2 ns of setup at the slow
corner and the hold repair's SRAM margin at the fast one. ``BIST_EN`` has
no check in any Liberty view; it changes two cycles away from any
operation, which the controller asserts and the SRAM models hold, and it
arrives at most 5.3 ns after its edge.

Hold margin at its cause
========================

Release 3.0's top lost more than its 0.10 ns hold margin from global to
detailed route at 91 of 5,938 endpoints (1.5%), up to 0.341 ns. Each
endpoint's path was timed at both stages of release 3.0's build of record
(fast corner): 64 of the 91 were the envelope stream's ``s_axis_tdata``
into the input skid buffer, 22 the regularizer's words into the track
stores' ``A_DIN`` and ``A_BM``, and the rest scan ports and outputs, all
nets of a millimetre or more. For ``s_axis_tdata[20]`` global route gave
the port's wire 0.286 pF and 0.322 ns, the extraction 0.198 pF and 0.044
ns, while the clock moved by the same 0.19 ns at launch and capture. The
wire runs 1.1 mm on Metal2 across the north channel, where no row can take
a repeater. A fit of every routed net of 200 um or more to the extraction
(``scripts/layer_rc.py``) gives 0.44 to 0.47 ohm a micron on Metal2 to
Metal5, where the platform's estimate takes 0.63 (Metal4) to 2.54 ohm
(Metal2): the estimate read long wires too slow, and hold repair at global
route left them too little. On the first layout of release 4.0 with
the fitted resistance alone, the regularizer's words to the stores still
lost up to 0.22 ns: global route gave one of their nets 0.151 pF at the
fast corner and the extraction 0.085 pF, since the extraction's
capacitance is scaled by 0.88 at fast and the estimate's was not.

Each level now takes the fitted resistance and capacitance of its own
extraction (``flow/ste_top_layer_rc.tcl``, ``flow/ste_partition_layer_rc.tcl``,
``make layer-rc-LEVEL``), with capacitance scaled by corner as the
extraction is, and the route stage judges each endpoint's loss against the
margin that its repair kept (the SRAMs' pins keep 0.10 ns more):

=====================================  =================  =================
Top, fast corner                       Release 3.0        Release 4.0
=====================================  =================  =================
Endpoints compared                     5,938              6,489
Beyond the margin kept                 91 (1.53%)         12 (0.18%)
Loss at 99% of the endpoints           0.149 ns           0.090 ns
Worst loss                             0.341 ns           0.211 ns
=====================================  =================  =================

The partition, whose margin is 0.04 ns, has 1 of 12,954 endpoints beyond
its margin.

Power
=====

The workload was measured on run 1's layout by the same script as in
release 3.0 (``make power-breakdown``), at gate level on the final netlists
with their parasitics, typical corner, 8.0 ns. By class (mW, partition
rows for the four partitions together):

=============================  ===========  ===========
Class                          Release 3.0  Release 4.0
=============================  ===========  ===========
Register clock pins            32.63        32.86
Register data                  34.33        34.43
Clock buffers and gates        27.66        28.00
Combinational                  34.36        33.60
SRAMs                          10.43        10.43
Total                          139.41       139.33
=============================  ===========  ===========

The self-test's own logic draws 0.14 mW in the four partitions and 0.05 mW
at the top while idle. The partition's tree has 962 buffers (987 in
release 3.0), with leaf clusters of up to 130 um. The test itself
(``test=mbist_power``, one self-test after a reset) draws 76.55 mW, of
which the SRAMs take 50.76 mW, against the virus's 216.74 mW; the flat IR
solve at 1.25 times the virus power gives 0.880% (VDD) and 1.217% (VSS).

Along the way
=============

* The first layout's workload was 143.48 mW: the 23 BIST clock pins, tied
  to the functional clock, drew 1.39 mW, and the partition's tree had grown
  from 987 to 1,083 buffers with the new sinks. The BIST clocks now pass a
  gate of their own in each wrapper, open from the start to the end of a
  test (142.22 mW), and the partition's leaf clusters reach 130 um (953
  buffers, 140.14 mW).
* The self-test then drew 222.21 mW against the virus's 217.57 mW, since
  every clock gate opened in the hold as in a reset. The gates now open on
  the synchronized reset before the hold (``gate_rst_n``), and the test
  draws 76.55 mW; the workload fell to 139.33 mW with the gates shut when
  the test is idle too.
* With the self-test, one Metal2 edge in the west half of the partition
  overflowed by one track at global route at a density of 0.60, also with
  Metal2's or Metal4's share changed; at 0.58 it routes clean.
* Synthesis removed the result registers, which only a scan unload reads;
  they carry a keep attribute.
* The sign-off refused the bench's first fault runs, which bound modules
  into the kit's models; the faults now go in through bench-only models.
  On the first draws with only the ports judged, the partition's seed 3
  caught 25 of 30: a controller that gave the correlation map its
  operations outside the test survived. The models now stop a run on an
  operation next to a change of ``BIST_EN``, as the datasheet forbids, and
  the top's first fault test of each kind holds one fault, in one
  partition.

Tests
=====

* The RTL bench passes at both levels (the top's twelve runs, with
  test=mbist,mbist_faults as one, and the partition's ten with its extra
  bench), and the gate-level runs pass on both levels' synthesized and
  final netlists from four starts each (random 1 to 3 and all ones):
  partition 20 of 20, top 24 of 24 (sign-off ``gatesim``).
* Run 4: ``make bench-mbist`` passes on both levels, every injected fault
  found at its predicted first failure and no other memory flagged, the
  records kept through ``rst_n`` and cleared by a start; ``make
  bench-mbist-gates`` passes both runs on the final netlists of both levels
  from all four starts. Run 4 used the SRAM models of 3ccfc16, whose
  ``BIST_EN`` rule waits for eight idle edges: with those of 4c3134b the
  top's full-netlist run from the first random start stopped at 4.2 ns, at
  the first clock edges before any reset. At 3ccfc16 the sign-off's
  ``design`` and ``bench`` of both levels pass again; its other checks
  were not rerun. ``make bench-mbist-rejects`` sees a controller that
  ignores one memory fail the fault run, and the sign-off's bench fails on
  a comparison stuck at 0.
* The sign-off proved both netlists equal to the RTL (``equiv``, ``rtl``)
  with ``scan_en`` at 0; ``make scan-shift`` shifts a pattern through all
  20 chains of the final netlists (partition chains of 1,077, 1,077, 1,077
  and 1,075 flops, the top's of 972, 972, 970 and 257), every one of the
  20,395 scan flops on a chain.
* Mutants (run record "Mutants and coverage", section "Self-test draws
  (release 4.0)"): the sign-off's default draws caught 27 of 30 and 19 of
  20 (partition with its extra bench) and 29 of 30 and 16 of 20 (top).
  ``make mutant-draws``: partition with its own bench 28/30 19/20, 26/30
  17/20, 26/30 19/20; top 29/30 16/20, 24/30 17/20, 28/30 17/20 (default,
  seed 2, seed 3). The top's seed 2 misses the bar of 26 of 30.
* Coverage: lines 99.596% and 99.750%, branches 98.417% and 97.778%
  (partition, top), against release 3.0's 99.535/99.722% and
  98.462/97.703%.
* The test command from a fresh clone of 3ccfc16 (``.ci/run``, with an
  empty home folder and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set)
  exited 0 in 1,144 s, beside the release's runs. The lock check there is not applicable, since the clone has no
  locked copy beside it.
* Own checks of run 1, each passing: scan shift, four-state from X, flat
  timing in both modes at slow and fast, the summed IR drop, the virus
  power against the workload and the self-test, the flat IR solve at 1.25
  times the virus power, the virus figures, the power target, the pins
  against release 1.x's with the added ones where listed, the BIST paths
  and the gate paths.

Figures
=======

From ``runs/signoff.csv`` and the reports of run 1, beside release 3.0's
(run record "Release 3.0"):

=====================================  ====================  ====================
Figure                                 Release 3.0           Release 4.0
=====================================  ====================  ====================
Workload power (mW)                    139.41                139.33
Virus power (mW)                       216.83                216.74
Self-test power (mW)                   \-                    76.55
Setup slack, slow (ns)                 +0.649 / +0.412       +0.773 / +0.490
Hold slack, fast (ns)                  +0.049 / +0.090       +0.056 / +0.084
Flat hierarchy setup / hold (ns)       +0.416 / +0.048       +0.503 / +0.081
Synthesized cells                      21,813 / 9,065        22,369 / 9,420
Routed cells                           26,576 / 14,903       27,000 / 15,824
Cell area (um^2)                       482,794 / 303,362     495,384 / 322,459
Clock gates                            108 / 72              117 / 77
Tree buffers                           987 / 872             962 / 889
IR drop at the virus power             0.035% / 0.500%       0.035% / 0.574%
Flat IR at 1.25 x virus, VDD / VSS     0.868% / 1.125%       0.880% / 1.217%
Summed IR, VDD / VSS                   0.544% / 0.624%       0.556% / 0.717%
Point time, frame rate                 1,152, 423.86/s       1,152, 423.86/s
Self-test cycles, partition / top      \-                    10,248 / 10,253
=====================================  ====================  ====================

Pairs are partition / top. The partition's virus power at its own sign-off
is 46.60 mW (46.74 mW in release 3.0).

Not done
========

* The top's mutant draw at seed 2 catches 24 of 30, two under the bar;
  its survivors are argued in the run record "Mutants and coverage". The
  partition's seed 2 meets its bar with no margin. No test was added after
  the draws.
* The sign-off judges the self-test by the ports; each memory's record is
  checked by our own runs at the RTL, and a scan unload of the records is
  not simulated. Which bit failed is not recorded, and both ports of the
  search tile never work in one cycle.
* The placer put the top's controller near track store B, at the spine's
  east end, not in its middle as the plan expected; its paths to store A
  still have +2.40 ns of setup.
* Run 4's SRAM models are those of 3ccfc16, after the commit of record.
* No pattern generation, so the capture coverage is not measured. The
  stricter antenna deck was not run. The power record's load shares are
  lower bounds from each group's busiest bit.
* The top's RTL bench takes 114 s of simulation in the sign-off.

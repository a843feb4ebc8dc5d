===========
Release 5.0
===========

Release 5.0 adds stuck-at scan patterns for both levels. The project's own
ATPG generates them on each level's final netlist, the partition alone and
the top with the four partitions, and they reach 98.26% (partition) and
98.24% (top) test coverage on collapsed faults. Observe points on the
SRAMs' inputs, the one design change, made that possible. The patterns
pass on the final netlists with the kit's cell models, loaded in parallel
and shifted through the ports, the capture mode is timed, and the
self-test's records were read back by a simulated scan unload at the
places the hand-off lists. The plan is the specification's section
"Manufacturing test of the logic", and its review rows F1 to F9 of the
design review. Every figure of the README's table comes from the runs
below, made on one build from an empty ``build/`` at commit 8e78864.

Runs
====

From the project's root of a fresh checkout of 8e78864:

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``, from an empty ``build/``
2. ``signoff run signoff/ste_partition_125.toml --release -j 3 --out build/signoff_release/ste_partition_125``
3. ``signoff run signoff/ste_top_125.toml --release -j 12 --out build/signoff_release/ste_top_125``

====  ========  ========  ======================================================
Run   Started   Took      Result
====  ========  ========  ======================================================
1     10:17:46  5,973 s   exit 2, both SIGNOFF PASS, every own check passes but
                          ``make power-target`` (the listed miss)
2     10:56:36  1,494 s   SIGNOFF PASS
3     11:15:05  1,302 s   SIGNOFF PASS
====  ========  ========  ======================================================

Run 2 started once run 1's sign-off run of the partition had ended, beside
the top's, and run 3 once the top's had ended, beside run 1's own checks,
each with an output folder of its own. Run 3 read ``signoff/pending``
without the row that 156ae5c removes (section "The kit's full deck"); run 2
read it with the row, which names the top only. A first record run at 2b42ec6 stopped at the
partition's ``rebuilt`` check, since the hand-off's fault list
(``ste_partition_faults.csv``) matched the committed CSV files' pattern
and has no committed copy; the list is now compressed
(``LEVEL_faults.csv.gz``), and run 1 started again from an empty
``build/``.

Verdicts
========

::

  SIGNOFF PASS ste_partition_125: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS ste_top_125: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS ste_partition_125: 31 passed; not applicable: frozen, levels, faults   (--release)
  SIGNOFF PASS ste_top_125: 32 passed; not applicable: frozen, faults                 (--release)

``signoff lock`` passes: both configurations include the grade's locked
limits, which this release leaves as they were.

Both configurations set ``[decks] extra_rules = true``. In run 1 the kit's
deck ran with its extra rules on each level's GDS and found nothing (the
partition's maximum rule set in up to 678 s a table, the top's with the
partitions as black boxes). The release runs left the extra rules out all
the same (``note: the kit's extra rules were not run: this is a release of
over 10,000 cells``), so the full deck ran once on each GDS, in run 1. The
kit's antenna deck, which the sign-off's deck does not hold, ran on the
GDS that each level's run 1 checked (``make antenna-deck``, added after
run 1 and run on its build): no marker at either level (the top in 289 s,
the partition in about 10 minutes).

The plan and its review
=======================

The fault model, the classes, the capture mode and its protocol, the
sources of unknowns and the choice between patterns through the SRAMs and
observe points were written into the specification and the interface
specification before any tool or RTL change, and reviewed against the
requirements, the plan, release 4.0's RTL and netlists and the kit's
Liberty (design review, rows F1 to F9). Four faults were high. A fault
that only a macro could show fitted both "redundant" and "blocked by a
macro", so the classes are judged in the order DT, PT, AU, UT, UD, and
redundancy is proved in the unconstrained circuit with every macro input
observed (F1). The tester's strobe came after the capture edge, so the
first unload bit and the outputs would have been read too late (F2). The
count in front of the macros was 8,230 pin faults, not 6,928 (F3). A
partition's ``mbist_start`` comes from a top flop that holds its inverse,
so a broadcast of the partition's patterns could start the self-test (F4).

The ATPG
========

The one ATPG package of the registries that installs here (``fault-dft``
0.9.4) was tried first on the partition's netlist: its pattern generation
stopped on an illegal instruction within 20 s, and did the same on a
netlist of two cells. The project's own ATPG (``dft/atpg``, C++17) reads
each cell's function, flop and clock-gate behaviour from the kit's
Liberty. It fault-simulates random patterns 64 at a time in three-valued
logic, then targets each remaining fault with PODEM, proves the shift
path's faults by a simulation of the chain test, and adds one reset
pattern for the flops' reset pins and the reset trees, which capture
cannot test with the resets held released. Its own test (``make
atpg-test``, in ``make ci``) checks every class and first detection of a
synthesized skid buffer against an exhaustive simulation of the Liberty
functions, with a tie into a macro pin and a multiplexer held by
``test_mode`` that must both be AU, and sees planted faults in a cell's
model and in the clock gate's enable refused.

The independent redundancy proofs found two faults of the ATPG along the
way: faults seen only at an SRAM's BIST clock pin, and those needing the
state of a synchronizer's first stage, had been called redundant, because
the unconstrained search held the clocks and the first stages as the
protocol does (3 of 200 drawn at each level). Both are AU now, and all
drawn proofs pass.

Coverage
========

``make handoff`` in run 1 wrote the same patterns, STIL files, fault lists
and views, byte for byte, as the working build from which the committed
views came; only the coverage reports differ, in their lines of run time.
``handoff/manifest.txt`` is run 1's.

=====================================  ===================  ===================
Collapsed faults                       ``ste_partition``    ``ste_top``
=====================================  ===================  ===================
Release 4.0's netlists, first run      92.32% test cov.     90.86% test cov.
Seen only through a macro, then        4,505 of 149,165     18,847 of 673,660
Final netlists, test coverage          98.262%              98.239%
Fault coverage                         96.904%              96.610%
Seen only through a macro              899 of 151,249       4,121 of 682,647
DT (by capture / chain test / reset)   108,884 / 32,564 /   480,533 / 154,720 /
                                       5,113                24,232
PT, UT, AU, UD                         10, 2,090, 2,412,    45, 11,316, 11,081,
                                       176                  720
Capture patterns                       671                  2,488
Test time at 25 MHz                    29.2 ms              107.8 ms
Masked bits                            64,400               1,196,168
=====================================  ===================  ===================

The observe points gained, by the faults of a partition seen only through
each macro: the running sums 2,947 to 247, the correlation map 439 to 115,
the search tile 424 to 329, the kernel strip 260 to 185, and 398 shared
between macros to none; at the top track store A 370 to 260 and B 354 to
254. What stays is the buffers, inverters and delay cells that the layout
put between a tap and its pins (524 collapsed faults in a partition) and
the tie cells' opposite faults on the constant inputs (370). From the
partition's coverage report of run 1 (``build/atpg/ste_partition/coverage.rpt``)::

  Class  Subclass          Collapsed  Uncollapsed
  AU     X                       680         1344
  AU     capture                   1            2
  AU     constraint               27           48
  AU     macro                   899         2163
  AU     non-scan                  6            9
  AU     protocol                  1            3
  AU     shift                   798          917
  DT     DI                    32564        36054
  DT     capture              108884       145904
  DT     reset                  5113         5932
  PT     X                        10           28
  UD     aborted                 176          246
  UT     redundant               239          302
  UT     tied                   1062         1275
  UT     unused                  789         1065

  Test coverage:  98.262% collapsed, 97.536% uncollapsed
  Fault coverage: 96.904% collapsed, 96.217% uncollapsed
  Patterns: 1 chain test, 1 reset and 671 capture patterns

The rest of the AU lies behind the SRAMs' unknown outputs (680: the read
registers' scan enables stuck at 1 and the wrappers' logic that only a
known read would show) and in faults that only shifting could show and
that the chain test leaves unproved (798, mostly one flop's scan enable
stuck at 0 whose D equals its scan input through the 0011 sequence). The
176 UD are searches that hit the backtrack limit of 2,000, mostly in the
tile loader. The report lists every AU, UD and UT fault by subclass, unit
and cause, and ``faults.csv`` each fault.

Pattern checks
==============

``make pattern-checks`` applied the patterns on run 1's final netlists
with the kit's cell models, following the tester's cycle of the interface
specification (inputs at 0 ns, strobe at 15 ns, clocks high from 20 to
30 ns). From run 1::

  FIGURE patterns_parallel_ste_partition_patterns 673
  FIGURE patterns_parallel_ste_partition_compared_bits 2897315
  FIGURE patterns_parallel_ste_partition_mismatches 0
  FIGURE patterns_serial_ste_partition_patterns 66
  FIGURE patterns_serial_ste_partition_compared_bits 283924
  FIGURE patterns_serial_ste_partition_mismatches 0
  FIGURE patterns_faults_ste_partition_faults 650
  FIGURE patterns_faults_ste_partition_detected 650
  FIGURE ut_proofs_ste_partition_proved 200
  FIGURE ut_proofs_ste_partition_undecided 0
  FIGURE patterns_parallel_ste_top_patterns 2490
  FIGURE patterns_parallel_ste_top_compared_bits 50338902
  FIGURE patterns_parallel_ste_top_mismatches 0
  FIGURE patterns_serial_ste_top_patterns 66
  FIGURE patterns_serial_ste_top_compared_bits 1335046
  FIGURE patterns_serial_ste_top_mismatches 0
  FIGURE patterns_faults_ste_top_detected 650
  FIGURE patterns_faults_ste_top_missed 0
  FIGURE ut_proofs_ste_top_proved 200
  FIGURE ut_proofs_ste_top_different 0
  FIGURE ut_proofs_ste_top_test_coverage 98.239

The serial runs take the chain test, the reset pattern, the first 32
capture patterns and 32 drawn with seed 1. The 650 faults of each level are
500 detected by capture, 100 by the chain test and 50 by the reset pattern,
each forced at its pin in a copy of the netlist and caught at a
``scan_out`` or an output by the pattern that the ATPG names. The 200
redundant faults of each level (of 239 and 1,087) were proved in a frame
built from the Liberty with every input, ``test_mode`` and ``scan_en``
free and every macro input observed, by Yosys and ABC. ``make
patterns-rejects`` flips one expected bit and sees both the parallel and
the serial run fail.

Capture timing
==============

The sign-off command times the capture mode neither as a third mode nor
otherwise: its locked limits name clocks for ``func`` and ``shift`` only,
and a scratch copy of the configuration with a third mode failed its
``sdc`` check (``period/capture: core_clk: 40 ns (at most 8, the design's
target_ns, where no [[timing.clock]] gives its period_ns)`` and ``no
[[timing.clock]] gives uncertainty_ns``). ``make capture-timing`` times it
beside the sign-off with the same extraction, derates and uncertainties.
From run 1::

  scope     corner  setup WNS  setup TNS   hold WNS   hold TNS
  partition slow       23.524      0.000      0.166      0.000
  partition fast       27.486      0.000      0.046      0.000
  top       slow       11.265      0.000      0.332      0.000
  top       fast       16.569      0.000      0.090      0.000
  flat      slow       11.278      0.000      0.326      0.000
  flat      fast       16.581      0.000      0.079      0.000
  capture timing: PASS

The worst setup is the reset ports' bound into the reset pins, and the
worst hold the ports' paths into the input skid buffers, as in shift.

The self-test's records
=======================

``make mbist-unload`` runs the self-test on the final netlists with nine
of the top's 18 memories faulted through the bench's SRAM models, then the
specification's unload sequence, and reads every record bit at its place
in ``handoff/ste_top/ste_top_mbist_results.csv``; the partition alone is
read in the same way. From run 1::

  mbist unload: ste_top: start own: chain 18: 974 flops, the pattern out after 974 shifts: pass
  mbist unload: ste_top: PASS: 252 record bits of 18 memories (9 failing) read at their places from 2 starts

``make mbist-unload-rejects`` moves one place in a copy of the list and
sees the run fail.

``make sram-model-drift`` ran every sign-off bench run but the fault runs
at RTL and on the final netlists of both levels, on the kit's SRAM models
and on the bench's, and compared their lines::

  sram model drift: PASS: 42 runs give the same lines on the kit's SRAM models as on the bench's, in 1929 s

Release 4.0's survivor "Top s3 110" (track store B's first-mismatch term
inverted in its record's gate) was argued invisible because the other
memories' flags would still raise ``mbist_fail``. Its sequential
equivalence run against the true controller found a trace with a lone
fault in track store B, and the top's fault run now ends with each track
store faulted alone; there the mutant fails at the ports (``fault test 10
of 10: mbist_fail 0 with mbist_done, 1 due``). The other argued survivors
were proved or left as argued by ``make mutant-equivalence`` (run record
"Mutants and coverage").

The kit's full deck
===================

Both configurations now run the kit's DRC deck with its extra rules. A
first try ran the ``drc`` check alone on release 4.0's GDS: the partition
passed every rule in 11 minutes, and the top failed one in 78 minutes,
``metal1_pin_Offgrid``, 6,144 Metal1 pin vertices off the 5 nm grid, every
one inside the kit's SRAMs of the four partitions. The kit's own GDS of
the 256x32 macro holds 512 such vertices (at x = 170.071 um, for one).
That try had no partition run of the same GDS, so the partitions were
checked inside. In run 1 the top's deck took each partition as a black
box, since its own run had passed on the same GDS (``note: black boxes,
not checked inside: ste_partition (passed in
build/signoff/ste_partition_125/report.json)``), and passed in 988 s. A
pending row with a ``tool:`` reason and a stand-in check, written after
the first try, were removed again.

Power
=====

The workload draws 141.12 mW against the 140.8 mW kept from release 3.0
(release 4.0: 139.33 mW), so ``make power-target`` fails and the miss
stands in ``signoff/pending``. By class, partition rows for the four
partitions together (``make power-breakdown``, run 1):

=============================  ===========  ===========
Class (mW)                     Release 4.0  Release 5.0
=============================  ===========  ===========
Register clock pins            32.86        32.86
Register data                  34.43        34.59
Clock buffers and gates        28.00        28.70
Combinational                  33.60        34.55
SRAMs                          10.43        10.43
Total                          139.33       141.12
=============================  ===========  ===========

The observe flops (16 a partition, 8 at the top) are sinks of the core
clock's tree through their gates, and they sit by their XOR trees near the
macros' drivers, away from the other sinks: a partition's tree has 1,009
buffers against release 4.0's 962. The trees and the flops' data pins
draw about 0.26 mW, and the taps load every functional macro input. Three
layouts were tried (run table): the densities of run 1 (partition 0.56,
top 0.54), 141.12 mW; the partition at 0.58 with routability-driven
placement and a little more Metal2 for the global router, 141.17 mW; and
the observe flops on the BIST clocks' gates instead of gates of their
own, 141.67 mW. Gating the trees' functional leaves by ``test_mode`` would
save at most 0.26 mW and cost one AU fault a gate, so it was not made.
The virus draws 218.61 mW and the self-test 77.75 mW, still in that order.

Layout
======

The regrouped observe trees made one gcell edge overflow by a track at
global route at the earlier densities, so the partition places at 0.56
and the top at 0.54; both route with no overflow and no DRC. At the top
the hold loss from global to detailed route at 99% of the endpoints is
0.081 ns against the 0.10 ns margin (6 of 6,175 endpoints beyond the
margin their repair kept); at 0.55 it had read 0.107 ns. The partition's
is 0.027 ns against 0.04 ns (1 of 12,940). Placing the track stores'
observe cells under their pins did not lower the top's loss at any density
from 0.53 to 0.57: its losers are the stores' mask and BIST data pins,
which keep their own 0.20 ns margin.

The test command
================

From a fresh clone of efd5864, with an empty home folder and only PATH,
PDK_ROOT and FLOW_HOME set, ``bash .ci/run`` (``make ci``) exited 0 in
1,272 s. The commits after it change documents only.

What was not done
=================

* The workload's power misses its limit by 0.32 mW (section "Power").
* The patterns are stuck-at only; no transition-delay patterns are given.
* A partition's patterns are not made broadcastable to the four
  partitions: that needs the top's chains loaded so that the flops driving
  each partition's inputs hold the forced values, and a defined value for
  the partition's ``mbist_start``.
* 798 faults of the partition and 3,666 of the top are detected only by
  shifting, and the chain test leaves them unproved (AU shift). Simulating
  the capture patterns' loads with each of them could prove more.
* The ATPG's own test does not yet hold a macro clock pin or a
  synchronizer's first stage, whose misclassification the independent
  proofs found.
* No STIL reader or tester has read the STIL files; the benches read the
  project's text patterns, which the ATPG writes from the same data.
* The top's mutant draw at seed 2 stays below its bar, as in release 4.0,
  and six argued survivors stay undecided in sequential equivalence.
* The records are unloaded for one fault test on the final netlists, and
  the element's top bit is never 1 in it.

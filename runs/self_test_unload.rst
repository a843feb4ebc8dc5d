====================================
Self-test unload and the SRAM models
====================================

Three runs of our own close what the sign-off's benches leave open on the
self-test. ``make mbist-unload`` reads the result registers out of the
final netlists by a scan unload, as the tester will. ``make
sram-model-drift`` runs the sign-off's bench runs on the kit's SRAM models
beside the bench's own, so that a change in either shows. ``make
bench-mbist-survivor`` runs release 4.0's surviving mutant "Top s3 110"
through ``make bench-mbist``. All ran on the final netlists of the release
4.0 build, with the simulator's Verilator path of ``make bench-mbist``
(single-thread runs, builds with 4 jobs), while the machine was shared
(load 14 to 26 on 15 cores).

Unload of the records
=====================

The bench (``tests/mbist_unload_tb.sv``) resets the level, arms one fault in
some memories through the bench's SRAM models, runs the self-test at
8.0 ns and checks ``mbist_done`` (10,248 cycles in a partition, 10,253 at
the top) and ``mbist_fail``. It then follows the specification's sequence
with the clocks running: ``rst_n`` and ``iq_rst_n`` asserted, both clocks
at 40 ns, ``test_mode`` raised, the resets released, two capture edges,
``scan_en`` raised, and 1,141 shifts (the longest chain and 64 more) with a
pseudo-random pattern on each ``scan_in``. ``scripts/mbist_unload.py``
reads each of the 252 record bits at the shift that
``handoff/ste_top/ste_top_mbist_results.csv`` gives it, and the pattern
must come out of each chain after exactly the listed chain length. The
partition alone uses the rows of ``u_partition_0``, whose top chains 0 to 3
are the partition's own. The records due come from the bench's March C-
reference, and ``make bench-mbist`` has already found every one of these
faults at the same first failure in the RTL's records.

=====  ===========================  ======================================  =======  ====  =======
Site   Memory                       Fault                                   Address  Pass  Element
=====  ===========================  ======================================  =======  ====  =======
0      partition 0 kernel strip     word 37 bit 5 stuck at 0                37       0     M2
1      partition 0 search tile      port A reads bit 30 as 1                0        2     M1
5      partition 1 search tile      word 191 bit 7 cannot fall              191      0     M3
6      partition 1 running sums     word 254 bit 40 inverts word 255        255      0     M1
8      partition 2 kernel strip     word 66 bits 20 and 21 bridged          66       1     M1
11     partition 2 correlation map  word 31 bit 11 cannot rise              31       0     M2
12     partition 3 kernel strip     word 200 bit 31 stuck at 1              200      0     M1
14     partition 3 running sums     word 128 bit 47 cannot rise             128      0     M2
17     track store B                word 333 bits 50 and 51 bridged         333      1     M1
=====  ===========================  ======================================  =======  ====  =======

The other nine memories, track store A among them, have no fault and must
read all zeros. The partition alone takes the bridge of word 66 in its
kernel strip, the port A fault in its search tile and a running-sums cell
of word 3 that cannot fall (address 3, pass 0, M3), with the correlation
map clean. No injected fault is first seen in M4 or M5, so the element's
top bit is 0 in every record of this test.

Both levels passed from the bench's own start and from a random one
(``+verilator+rand+reset+2``)::

  mbist unload: ste_partition: PASS: 56 record bits of 4 memories (3 failing) read at their places from 2 starts
  mbist unload: ste_top: PASS: 252 record bits of 18 memories (9 failing) read at their places from 2 starts

The records came out on chains 0, 1, 4, 5, 8, 9, 12 and 13 (1,077 flops
each) and chain 18 (970 flops), every one at its listed place. The
integration notes had named chain 16 for the top's records, which is
corrected. The whole target took 9.4 s, each bench built in 2 to 5 s and
each run under half a second. ``make mbist-unload-rejects`` moves the
search tile's fail flag one place along its chain in a copy of the list,
and the partition's run fails::

  mbist unload: ste_partition: FAIL: start own: site 1 (partition 0 search tile): fail bit 0 (u_partition_0/u_mbist.fail_q[1]$_DFF_P_, chain 1 shift 1027) reads 0, 1 due

The SRAM models against the kit's
=================================

Every bench run of the two design files but the fault run is built twice,
once with the bench's models that the sign-off's ``[[macro]]`` entries name
and once with the kit's Verilog models (the 1P and 2P cores and the five
macros), at the RTL and on the final netlists: 9 partition runs and 12
top runs (``test=mbist,mbist_faults`` as ``test=mbist``), 84 runs in all.
The kit's models have no fault hooks, so ``test=mbist_faults`` stays on the
bench's. The RTL runs take the bench's own start, the netlist runs a random
start as the sign-off's first, and every run gets ``+period_ns=8``. Each
run must pass, and its lines must be the same on both models. Only the
simulator's closing report (lines that begin with ``- ``) is left out,
because it names the binary. The other lines carry cycle counts, frame
records, the self-test's ``FIGURE`` lines and the verdict, all fixed by the
bench's seed, and every one of them matched.

The kit's models ran in the project's simulator path without a change.

All 42 pairs gave the same lines, and every one of the 84 runs passed
(``make sram-model-drift``, 1,411 s wall, 3,970 s of runs on 4 workers,
14 s of builds)::

  FIGURE sram_drift_runs 42
  FIGURE sram_drift_differing 0
  sram model drift: PASS: 42 runs give the same lines on the kit's SRAM models as on the bench's, in 1411 s

The seconds below are each run's wall time on the bench's models and on
the kit's:

=================  ==========  ==========  ==========  ==========
Level and netlist  Runs        Lines       Bench s     Kit s
=================  ==========  ==========  ==========  ==========
partition, RTL     9           97          10.8        9.5
partition, final   9           97          103.4       95.6
top, RTL           12          274         127.5       116.7
top, final         12          274         1,847.1     1,659.6
=================  ==========  ==========  ==========  ==========

The top's ``test=full`` on the final netlist is the longest run by far
(1,036 s and 983 s, against 116 s for the sign-off's own gate-level run of
it in plain Verilator at release 4.0), so the wall time is that run's plus
whatever starts before it. The script therefore starts the runs longest
first, from the times of the last run in ``times.json`` of its folder, and
from an empty folder the top's netlist runs first with both models of a
run side by side. The run above still started the kit's ``test=full``
about eight minutes in. A second ``make sram-model-drift``, which took the
first one's times, started both ``test=full`` runs at once and passed
again in 1,009 s (994 s and 977 s for those two runs). In a first try a
run was limited to 1,200 s, and the bench models' ``test=full`` ran past
it; the limit is now 2,400 s.

``make sram-model-drift-rejects`` gives the bench's models a BIST data bit
0 that is inverted at every write, and the partition's RTL ``test=mbist``
then differs from the kit's and fails::

  sram model drift: ste_partition rtl test=mbist: -info: test with a second start: mbist_done after 10248 cycles, mbist_fail 1; no result reader, port alone
  sram model drift: ste_partition rtl test=mbist: +info: test with a second start: mbist_done after 10248 cycles, mbist_fail 0; no result reader, port alone
  sram model drift: FAIL: ste_partition rtl test=mbist: the output differs between the models

A model that returns the old word on a write with ``A_REN`` went unseen at
the partition's RTL, since no run reads while it writes.

Survivor "Top s3 110"
=====================

``make bench-mbist-survivor`` inverts ``fail_q[1]`` in the record gate's
enable of the top's controller alone, in a copy of the RTL, and runs the
top's ``test=mbist`` and ``test=mbist_faults`` (16 s). The first passes,
and the fault run fails at the sixth test, the first with a fault in track
store B (run record "Mutants and coverage").

What was not run
================

The unload covers one fault test at gate level, not the 37 faults of
``make bench-mbist``. The drift runs take one start on the netlists, where
the sign-off's gate-level runs take four. The whole sign-off was not rerun
with the new targets.

===========
Release 2.1
===========

Release 2.1 is release 2.0's routed top with one metal-only change: a
configuration beat at an address that is none of the seven registers is
counted in the drop count. The partition and the unchanged top are release
2.0's, rebuilt from the same sources, and the changed top is built from
release 2.0's routed top by the change stage (``eco/unknown_writes/``). The
plan and its review are in ``eco/unknown_writes/plan.rst`` and the design
review (rows U1 to U8). Every figure of the README's table comes from the
runs below, made on one build from an empty ``build/`` at commit 9c1675d.

Runs
====

From the project's root of a fresh checkout of 9c1675d:

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``, from an empty ``build/``
2. ``signoff run signoff/ste_partition_125.toml --release -j 5 --out build/signoff_release/ste_partition_125``
3. ``signoff run signoff/ste_top_125.toml --release -j 5 --out build/signoff_release/ste_top_125``

and, in the same checkout and build moved on to b608f7c, which commits run
1's figures and adds the change's two faults to its configuration:

4. ``signoff run signoff/ste_top_125_unknown_writes.toml --release -j 12 --out build/signoff_release/ste_top_125_unknown_writes``

====  ========  ========  ======================================================
Run   Started   Took      Result
====  ========  ========  ======================================================
1     16:01:48  4,670 s   exit 0, all three SIGNOFF PASS, every own check passes
2     17:00:54  979 s     SIGNOFF PASS
3     17:00:54  1,283 s   SIGNOFF PASS
4     17:26:42  893 s     SIGNOFF PASS, both faults caught
====  ========  ========  ======================================================

Runs 2 and 3 started once run 1's sign-off runs had ended, beside its own
checks, each with an output folder of its own. The mutant draws of the
changed top at seeds 2 and 3 ran in the working checkout (run record
"Mutants and coverage", section "Unknown-address writes").

Verdicts
========

::

  SIGNOFF PASS ste_partition_125: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS ste_top_125: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS ste_top_125-unknown_writes: 32 passed; not applicable: faults, record
  SIGNOFF PASS ste_partition_125: 31 passed; not applicable: frozen, levels, faults   (--release)
  SIGNOFF PASS ste_top_125: 32 passed; not applicable: frozen, faults                 (--release)
  SIGNOFF PASS ste_top_125-unknown_writes: 34 passed                                  (--release)

``signoff lock`` passes: ``tb/`` and ``model/`` equal the locked bench, and
all three configurations include the grade's locked limits.

The change
==========

The stage reads release 2.0's routed top, finds its taps by function and
wires 14 spares. From its log in run 1::

  taps: unknown-write decode equals the register table at all 131072 values
  taps: count enable _10713_ from _21966_ (sg13g2_nor4_1) into load_slew1773, saturation net3250
  taps: carry-in net1769 from load_slew1773 into _21967_ _21968_
  eco_start: count setup 0.918 ns (slow), hold 0.257 ns (fast)
  eco: spare flop reset from net3896, 100 um away
  eco: 14 spares used, 14 new nets, 32 changed nets
  eco: count setup 0.356 ns (slow), hold 0.257 ns (fast)
  eco: flag setup 2.347 ns (slow), hold 0.168 ns (fast)
  eco: worst slack setup 0.326 ns (slow), hold 0.364 ns (slow) 0.118 ns (fast)
  eco: misses 0
  eco: drc 0
  eco: antennas 0

Nine spares of the parser's east cluster make the decode, and five of the
output FIFO's nearest cluster make the count's enable and the flag beside
the incrementer. ``doc/images/release_2.1_spares.png`` shows them with the
nets the change routed, from the register decode on the left to the
incrementer on the right.

The worst path through the new logic, at the slow corner, is the decode's
(``eco/unknown_writes`` stage report ``eco_step_setup.rpt``)::

  Startpoint: u_parser.write_address_q[4]$_DFFE_PP0P_
  Endpoint: u_parser.dropped_q[15]$_DFFE_PP0P_
   Slew   Delay    Time   Description
           1.62    0.00    6.21 v spare_parser_2_5/A (sg13g2_nand2_1)
           0.27    0.26    6.46 ^ spare_parser_2_5/Y (sg13g2_nand2_1)
           0.25    0.13    6.59 v spare_parser_2_8/Y (sg13g2_a21oi_1)
           0.10    0.31    6.91 v spare_parser_2_10/X (sg13g2_mux2_1)
           0.04    0.06    6.97 ^ spare_parser_2_1/Y (sg13g2_inv_2)
           0.07    0.07    7.04 v spare_parser_2_6/Y (sg13g2_nor2_1)
           0.10    0.19    7.24 v spare_parser_2_12/X (sg13g2_buf_4)
           0.13    0.17    7.41 ^ spare_output_fifo_1_6/Y (sg13g2_nor2_1)
           0.41    0.32    7.73 v spare_output_fifo_1_9/Y (sg13g2_o21ai_1)
                           9.29   data arrival time
                           0.36   slack (MET)

The register decode's NOR4 of address bits 7:4 (``_01133_``) now also
drives 200 um to the east cluster, so its slew reaches 1.55 ns, and the
write-0x0004 NAND4 behind it (``_05796_``), which drives 200 um itself,
takes 1.90 ns. The path reaches the spares at 6.2 ns, and the
incrementer's ripple carry then takes 1.56 ns to bit 15. The shortest new
path, the flag through its two NOR2 back to its own D, holds +0.168 ns at
the fast corner.

The frozen check and the change's goals, from run 1's ``report.json``::

  frozen  pass  ports 0 changes, pins 0, pin_order 0, outline 0, placement 0,
                base_layers 0, clock_tree 0, layer/TopMetal2 0, layer/TopVia2 0
  goals   pass  cells_added 0 (at most 0), cells_removed 0 (at most 0),
                cells_moved 0 (at most 0), cells_resized 0 (at most 0),
                nets_rerouted 36 (at most 64)

The 36 rerouted nets are the stage's 32 and four neighbours that the router
moved by a segment each (``_00934_``, ``net2559``, ``net3058``,
``u_regularizer.sum_point_q[6]``). A comparison of the two DEFs finds the
changed wires and vias on Metal1 to Metal5, TopMetal1, Via1 to Via4 and
TopVia1 only.

Along the way
=============

* A first stage put the count's enable in front of ``load_slew1773``, as
  the first plan said: the count bits missed setup by 0.395 ns at the
  slow corner (design review U1). The count's end moved to the output
  FIFO's cluster, beside the incrementer.
* The stage first read the start without the flow's exceptions for
  placement and repair and saw -2.140 ns on the unchanged top (U2).
* The spares are dont-touch, which stopped the first edit (ODB-0370).
* Routing the changed nets on Metal2 to Metal5 alone made the router
  reroute every net with TopMetal1 wires, 112 nets in all. On the flow's
  signal layers it reroutes the 32 changed nets and four neighbours.
* A tie net left without loads was removed at first. Its tie cell then
  had no connection, dropped out of the written netlist, and the frozen
  check counted one removed cell. The stage now keeps the net.

Tests
=====

test=unknown_writes (70,079 cycles, about 4 s of simulation) sends 101
register writes, 73 unknown writes in one-beat packets and 229 in
many-beat ones, the 96 addresses one bit from a register that are not
registers themselves, stray beats and unmatched headers in the cycle of an
unknown write's count and the next, seven runs of drops behind an unknown
write (the longest wait 16 cycles), 40 tiles cut by a first beat, drops
meeting unknown writes at 65,531, 65,534 and 65,535, and ten resets inside
packets and while a count waits. Every check compares an empty frame's
status record with the model. The run passes on the patched RTL and, in
the sign-off's gate-level simulation, on the changed netlist. Against
other RTL it fails: on release 2.0's (``frame 2: ... dropped 0 ...,
expected ... dropped 80``), and on seven faults planted in copies of the
patched parser (QUALITY counted, START counted, a write's count lost when a
drop meets it, the flag not set again under a run of drops, the flag kept
through ``rst_n``, the flag's count ignoring saturation, the low address
byte alone decoded). The change's sign-off plants two of these itself as
faults, which the bench catches.

Mutant draws of the changed top: 28/30 and 16/20 at the default draw,
26/30 and 19/20 at seed 2, 28/30 and 19/20 at seed 3, against bars of 26
and 14. No draw placed a mutant in
the change's own lines; the survivors are the partitions' and the top's
that release 2.0's draws leave too.

``make eco-unknown-rejects`` shows the change's own checks failing on bad
input::

  taps: FAIL: no net computes session_write_n
  spare cells: FAIL: spare_parser_0_0 is listed as used but drives nothing

Figures
=======

From ``runs/signoff.csv`` and the reports of run 1. The partition and the
top give release 2.0's figures again:

===================================  ===================  ===================  ===================
Figure                               ste_partition_125    ste_top_125          changed top
===================================  ===================  ===================  ===================
Setup slack, slow (ns)               +0.706               +0.334               +0.334
Hold slack, fast (ns)                +0.053               +0.127               +0.128
Synthesized cells                    24,277               14,307               14,380 (patched RTL)
Placed cells                         29,466               20,123               20,123
Cell area (um^2)                     502,658              343,597              343,597
Virus power at sign-off (mW)         54.1 (own virus)     262.71               262.71
IR drop at the virus power           VDD 0.038%           VSS 0.564%           VSS 0.564%
Point time, frame rate               \-                   1,152 cycles,        1,152 cycles,
                                                          423.86 frames/s      423.86 frames/s
Mutants, default draw                27/30, 19/20         29/30, 16/20         28/30, 16/20
Coverage, lines and branches         99.5%, 98.4%         99.7%, 97.6%         99.7%, 97.6%
Cells added, removed, moved,         \-                   \-                   0, 0, 0, 0
resized
Nets rerouted                        \-                   \-                   36 (at most 64)
===================================  ===================  ===================  ===================

The changed top's worst setup path is release 2.0's, the east track store's
read into ``read_data_q[26]`` (+0.334 ns). Its worst hold, +0.128 ns at the
fast corner, is a scan data pin in the regularizer (``neighbour_z_q[5]``
into the SCD pin of ``neighbour_z_q[83]``), where release 2.0's top has a
scan data pin in ``u_config`` at +0.127 ns (``active_grid_q[9]`` into
``grid_q[9]``).

Own checks of run 1 on the changed top (``make eco-unknown-checks``), which
run 1 also ran on release 2.0's top with release 2.0's results:

* scan shift: 20 chains shift clean (partition 1,046, 1,046, 1,046 and
  1,043 flops; top 927, 927, 927 and 257); the flag is no scan flop;
* four-state: the patched RTL, its synthesis and the changed netlist give
  the first status record at cycle 3,050 with no control output unknown;
* flat timing, as release 2.0's::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   slow        0.326      0.000      0.345      0.000
    func   fast        2.488      0.000      0.101      0.000
    shift  slow       19.262      0.000      0.345      0.000
    shift  fast       25.892      0.000      0.101      0.000
    iq_in_data hold func fast +0.160 ns, worst of 128 endpoints

* virus power: 263.07 mW against 184.85 mW for the workload (ratio 1.42),
  as release 2.0's, gate level at the typical corner;
* virus figures: all 11 within their bounds;
* IR drop of the hierarchy at 1.25 times the virus power (328.8 mW): flat
  solve VDD 1.067%, VSS 1.340%; summed levels VDD 0.646%, VSS 0.704%, as
  release 2.0's;
* pins: ``pins: ste_top: PASS: 474 pins equal`` against release 1.x's
  abstract;
* hand-off: ``handoff: 0 of 54 files differ from handoff/manifest.txt``,
  release 2.0's 37 files and the changed top's 17.

The IR maps of the changed top (``doc/images/ir/release_2.1_changed_top_*.png``)
differ from release 2.0's top in 1,168 to 1,634 pixels each.

What was not run or stays open
==============================

* The test command (``.ci/run``, which runs ``make ci``) from a fresh clone
  of 025a323, with only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set and an
  empty home folder, ended with exit 0 in 936 s; both wrap runs passed
  (67.7 s and 65.9 s). Its ``lock`` check is not applicable there, since a
  clone has no locked files beside it.
* No mutant draw put a mutant in the change's own lines. The two faults of
  the changed top's sign-off and the seven planted while the run was
  written stand in for them.
* The flag is a spare flop off the scan chains (design review U7). No
  pattern generation is run, so the coverage it costs is not measured.
* TopMetal1 and TopVia1 are not frozen, because the carry-in's TopMetal1
  wires are routed again.
* The partition's and release 2.0's top's mutant draws were not run again
  for this release; their sources and benches are release 2.0's.
* The wrap run (``make bench-wrap``) runs on both tops at the RTL level
  only, inside the test command.
* The kit's stricter antenna deck was not run on the GDS of any level.
* The sign-off's check of the netlists against the RTL leaves 54 of the
  changed top's 10,327 compare points (regularizer products) to 20,000
  random cycles, as for release 2.0's top.

===========
Release 3.0
===========

Release 3.0 recovers power on the 125 MHz grade. Clock gates now stop the
registers that hold in most of their clocked cycles, and the clock tree's
leaves carry twice as many registers, so the sustained workload draws
139.41 mW at 8.0 ns instead of release 2.0's 184.85 mW, 24.6% less, against
the target of at most 166.3 mW. The outline, the pins, the point time and
the function are release 2.0's, with release 2.1's count of unknown writes
now part of the RTL. The plan and its review are in the document "Power
recovery plan" and the design review (rows P1 to P7). Every figure of the
README's table comes from the runs below, made on one build from an empty
``build/`` at commit 189f387.

Runs
====

From the project's root of a fresh checkout of 189f387:

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``, from an empty ``build/``
2. ``signoff run signoff/ste_partition_125.toml --release -j 3 --out build/signoff_release/ste_partition_125``
3. ``signoff run signoff/ste_top_125.toml --release -j 5 --out build/signoff_release/ste_top_125``

====  ========  ========  ======================================================
Run   Started   Took      Result
====  ========  ========  ======================================================
1     22:44:40  3,550 s   exit 0, both SIGNOFF PASS, every own check passes
2     23:14:53  1,732 s   SIGNOFF PASS
3     23:28:08  1,519 s   SIGNOFF PASS
====  ========  ========  ======================================================

Runs 2 and 3 started once run 1's sign-off run of each level had ended,
beside its own checks, each with an output folder of its own. The mutant
draws at seeds 2 and 3 and the partition's default draw with its own bench
ran in the working checkout beside them, on the same RTL. A first record
run at bf53cbc was stopped after its top failed the gate-level runs
(section "Along the way").

Verdicts
========

::

  SIGNOFF PASS ste_partition_125: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS ste_top_125: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS ste_partition_125: 31 passed; not applicable: frozen, levels, faults   (--release)
  SIGNOFF PASS ste_top_125: 32 passed; not applicable: frozen, faults                 (--release)

``signoff lock`` passes: ``tb/`` and ``model/`` equal the locked bench, and
both configurations include the grade's locked limits.

Where the power went
====================

The workload was measured on release 2.0's layout first (run record "Where
the power goes: release 2.0", ``make power-baseline``) and on run 1's
layout by the same script (``make power-breakdown``), at gate level on the
final netlists with their parasitics, typical corner, 8.0 ns. By class
(mW, partition rows for the four partitions together):

   ==========================  ===========  ===========  ========
   Class                       Release 2.0  Release 3.0  Change
   ==========================  ===========  ===========  ========
   register clock pins               65.17        32.63    -32.54
   register data                     32.44        34.33     +1.89
   clock buffers and gates           41.92        27.66    -14.25
   combinational                     34.89        34.36     -0.54
   SRAMs                             10.43        10.43     +0.00
   Total                            184.85       139.41    -45.44
   ==========================  ===========  ===========  ========

By unit, the largest changes (mW):

   ==========  ==============================  ===========  ===========  ========
   Level       Unit                            Release 2.0  Release 3.0  Change
   ==========  ==============================  ===========  ===========  ========
   partition   clock tree                            35.08        25.05    -10.03
   partition   tile loader and sample window         21.01        11.85     -9.16
   partition   normalizer                            19.11        12.76     -6.35
   top         clock tree                             6.84         2.61     -4.22
   top         regularizer                            3.97         0.33     -3.64
   top         packet parser                          4.06         1.14     -2.92
   top         output FIFO                            2.72         0.10     -2.62
   partition   control                                3.26         1.28     -1.98
   top         tile-request arbiter                   1.78         0.11     -1.67
   partition   peak finder                            1.85         0.55     -1.30
   partition   running sums SRAM                      4.09         3.43     -0.67
   partition   kernel strip SRAM                      1.81         1.27     -0.54
   partition   search tile SRAM                       7.05         6.61     -0.44
   partition   correlation map SRAM                   0.73         0.46     -0.27
   top         track store B                          0.24         0.01     -0.24
   top         track store A                          0.21         0.01     -0.20
   top         I/Q pass-through                       4.84         4.69     -0.15
   top         configuration                          0.22         0.14     -0.08
   partition   ports and spares                       0.57         0.56     -0.00
   top         track-store control                    0.00         0.00     -0.00
   top         ports and spares                       0.14         0.15     +0.01
   partition   running-sum unit                      36.73        37.19     +0.46
   partition   lane array                            28.53        29.13     +0.59
   ==========  ==============================  ===========  ===========  ========

Clock trees (mW):

   ==========  ========  ===================  ======================  ======================
   Level       Clock     Part                 Release 2.0             Release 3.0
   ==========  ========  ===================  ======================  ======================
   partition   core_clk  buffers              34.28 (6,552 cells)     23.68 (3,948 cells)   
   partition   core_clk  gates                0.80 (228 cells)        1.37 (432 cells)      
   partition   core_clk  register clock pins  51.85                   30.70                 
   top         core_clk  buffers              6.01 (939 cells)        1.70 (821 cells)      
   top         core_clk  gates                0.01 (5 cells)          0.14 (72 cells)       
   top         core_clk  register clock pins  12.47                   1.07                  
   top         iq_clk    buffers              0.82 (57 cells)         0.77 (51 cells)       
   top         iq_clk    register clock pins  0.86                    0.86                  
   ==========  ========  ===================  ======================  ======================

The registers' clock pins fell from 65.2 to 32.63 mW and the tree's
buffers and gates from 41.9 to 27.66 mW: a partition's tree has 987
buffers instead of 1,638, since its leaves now carry about six registers,
and the gated registers and the leaves below them no longer toggle in the
cycles in which they hold. The registers' data rose by 1.89 mW; the split
does not show which registers took it. The lanes and the running-sum unit,
66 mW together, were left as they were and are now half of the workload's
power: their registers change in about half the cycles and run in 96% of
them.

The virus draws 216.83 mW (263.07 mW in release 2.0), still 1.56 times the
workload, with every SRAM and the I/Q bus active in each cycle of its
window (``make virus-figures``).

The clock trees are drawn in ``doc/images/ste_partition_clock_tree.png``
and ``doc/images/ste_top_clock_tree.png`` (``make clock-pictures``): the
gates in red, the tree's buffers in white.

Paths through the gates
=======================

A gate's enable is checked against the latch of the gate, which takes its
clock ahead of its registers. The worst checks of each level at the slow
corner, from ``make gate-paths`` on run 1's layout::

  gate paths: ste_partition: 108 clock gates
  Endpoint                                                  Required  Actual  Slack
  u_tile_skid.u_main_gate.u_cell/GATE (sg13g2_slgcp_1)          8.29    7.18   1.10 (MET)
  u_tile_skid.u_skid_gate.u_cell/GATE (sg13g2_slgcp_1)          8.31    7.05   1.27 (MET)
  u_center_skid.u_main_gate.u_cell/GATE (sg13g2_slgcp_1)        8.48    7.07   1.41 (MET)

  gate paths: ste_top: 72 clock gates
  u_output_fifo.gen_entry[1].u_entry_gate.u_cell/GATE           9.41    8.76   0.65 (MET)
  u_output_fifo.gen_entry[2].u_entry_gate.u_cell/GATE           9.41    8.76   0.65 (MET)
  u_output_fifo.gen_entry[7].u_entry_gate.u_cell/GATE           9.42    8.74   0.68 (MET)

  Startpoint: u_config.frame_begin_q$_DFF_PP0_
  Endpoint: u_output_fifo.gen_entry[1].u_entry_gate.u_cell (clock gating-check end-point)
            2.611    2.611   clock network delay (propagated)
            0.387    2.999 v u_config.frame_begin_q$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
            ...     (13 gates of the status record's choice and the FIFO's write)
            0.372    8.761 ^ _07694_/X (sg13g2_a21o_1)
            1.687    9.687   clock network delay (propagated)
           -0.171    9.412   library setup time
                     0.649   slack (MET)

The partition's worst is the tile skid buffer's main gate, whose enable
reads ``tile_valid`` with its 5.0 ns budget. The top's is an output FIFO
entry's gate, whose enable (a write at that pointer) waits for the frame
start's choice between a result and the status record, and whose gate takes
its clock 0.92 ns before the register that launches the path. The sign-off's
own timing of the gating checks, with every other path, passed in both
modes at every corner.

Along the way
=============

* The first record run stopped in the top's gate-level runs (sign-off
  ``gatesim``, 0 of 24): from the first random start, partition 0 sent a
  result 90 cycles after reset. Its synchronized reset began low, so the
  simulation saw no falling edge of it, and registers behind gates closed
  in reset kept their start values (``normalize_run`` began at 1). A
  register on the free clock had always been cleared by the clock's edges
  during reset. Every gate is now held open in reset (design review P7);
  the runs then passed from every start on both levels.
* The top's read-register region under each track store sized itself from
  the registers alone, now that no gates stand in front of them, and came
  out two rows high where the placement beneath the pins needs three. It
  keeps three rows.
* The top's global route overflowed by one track at a few gcell edges, at
  a different place in each run: at 0.60 density in the regularizer's
  corner, at 0.50 beside the south channel's mouth and then along the
  TopMetal1 strap west of it, whose vias leave fewer horizontal tracks. The
  mouth's free rows grew to 400 um, the first placement is
  routability-driven, the horizontal layers hold back 0.10 instead of 0.15
  and the density is 0.55; the top then routed with no overflow.
* The tree's clusters of up to 100 um were tried first on release 2.0's
  placed partition: 923 tree buffers instead of 1,638, 0.21 ns of skew
  instead of 0.28, and the lane array's leaf buffers still at most 5 in a
  50 um square.
* The layout picture's display settings were ignored when drawn without a
  display, so the clock-tree pictures are drawn by a script of their own
  from the DEF.

Tests
=====

* The RTL bench passes at both levels (the top's twelve runs with
  test=unknown_writes among them, the partition's own and its extra bench),
  and the gate-level runs pass on both levels' synthesized and final
  netlists from four starts each (random 1 to 3 and all ones): partition 16
  of 16, top 24 of 24. Before the gates were held open in reset the top's
  runs failed from the first random start (0 of 24, design review P7).
* The sign-off proved both netlists equal to the RTL (``equiv``, ``rtl``)
  with ``scan_en`` at 0; in ``shift`` every gate is open by its test
  enable, and ``make scan-shift`` shifts a pattern through all 20 chains of
  the final netlists (partition chains of 1,046, 1,046, 1,046 and 1,043
  flops, the top's of 928, 928, 926 and 257).
* Mutants (run record "Mutants and coverage"): the sign-off's default draw
  of the partition caught 27 of 30 and 20 of 20 (its configuration with
  the extra bench), and of the top 28 of 30 and 16 of 20. ``make
  mutant-draws`` on the final RTL: partition with its own bench 27/30 and
  20/20 (default), 26/30 and 17/20 (seed 2), 28/30 and 20/20 (seed 3); top
  28/30 and 16/20 (default, the sign-off run), 26/30 and 16/20 (seed 2),
  28/30 and 19/20 (seed 3). Every draw reaches both bars (26 of 30, 14 of 20), seed 2
  with no margin on both levels.
* Coverage: lines 99.535% and 99.722%, branches 98.462% and 97.703%
  (partition, top), against release 2.0's 99.5/99.7% and 98.4/97.6%.
* The test command from a fresh clone of 1092ab1 (``.ci/run``, with an
  empty home folder and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set)
  exited 0 in 981 s. The lock check there is not applicable, since the
  clone has no locked copy beside it.
* Own checks of run 1, each passing: scan shift, four-state from X, flat
  timing in both modes at slow and fast, the summed IR drop, the virus
  power against the workload, the flat IR solve at 1.25 times the virus
  power, the virus figures, the power target, the pins against release
  1.x's. ``make power-target-rejects`` shows the power target failing on
  release 2.0's 184.85 mW.

Figures
=======

From ``runs/signoff.csv`` and the reports of run 1, beside release 2.0's
(run record "Release 2.0"):

=====================================  ====================  ====================
Figure                                 Release 2.0           Release 3.0
=====================================  ====================  ====================
Workload power (mW)                    184.85                139.41
Virus power (mW)                       263.07                216.83
Setup slack, slow (ns)                 +0.706 / +0.334       +0.649 / +0.412
Hold slack, fast (ns)                  +0.053 / +0.127       +0.049 / +0.090
Flat hierarchy setup / hold (ns)       +0.326 / +0.101       +0.416 / +0.048
Synthesized cells                      24,277 / 14,307       21,813 / 9,065
Routed cells                           29,466 / 20,123       26,576 / 14,903
Cell area (um^2)                       502,658 / 343,597     482,794 / 303,362
Clock gates                            57 / 5                108 / 72
Tree buffers                           1,638 / 996           987 / 872
IR drop at the virus power             0.038% / 0.564%       0.035% / 0.500%
Flat IR at 1.25 x virus, VDD / VSS     1.067% / 1.340%       0.868% / 1.125%
Summed IR, VDD / VSS                   0.646% / 0.704%       0.544% / 0.624%
Point time, frame rate                 1,152, 423.86/s       1,152, 423.86/s
=====================================  ====================  ====================

Pairs are partition / top. The partition's virus power at its own sign-off
is 46.74 mW (54.13 mW in release 2.0).

Not done
========

* The top's spares are 1.32% of its routed cells, and the partition's
  1.11%: release 2.0's clusters were kept while the cells fell.
* At the top, 1% of all hold endpoints lose more than the 0.10 ns margin
  from global to detailed route (up to 0.149 ns); none of those within
  0.1 ns of the margin loses more than 0.090 ns.
* Survivors of the draws are listed, not proved (run record "Mutants and
  coverage"); no test was added, since the bench is locked.
* No pattern generation, so the capture coverage through the gates is not
  measured. The stricter antenna deck was not run. The power record's load
  shares are lower bounds from each group's busiest bit.
* The integration notes' tap currents come from run 1's top sign-off; the
  partition's own sign-off reads its own virus run, as before.

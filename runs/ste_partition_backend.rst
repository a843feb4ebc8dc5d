======================================
Partition clock tree, routing and GDS
======================================

The partition was taken from its placed database to a filled, routed
design, its GDS and its routed views with ``make backend-ste_partition``.
The whole back end, from synthesis on, takes about 45 s on 4 threads, and
the equivalence check proves ``final.v`` equal to the RTL in both jobs.
``runs.csv`` holds the figures of each run below. There, WNS and hold are
the worst setup slack at the slow corner and the worst hold slack at either
corner, positive when met, and area is the cell area without fill and
SRAMs in um2.

Stages
======

===============  ==========================  =================================
Stage            Database                    Contents
===============  ==========================  =================================
``cts``          ``6_cts.odb``               tracks and pins on the cells'
                                             grid, port buffers, clock tree,
                                             setup and hold repair
``grt``          ``7_grt.odb``               global route on Metal2 to
                                             Metal5, repair on its wires,
                                             antenna repair
``route``        ``8_route.odb``             detailed route
``finish``       ``final.odb``, ``.def``,    fill cells, extraction, final
                 ``.v``                      timing
``eco``          ``final.*`` again           repair of what the routed
                                             design still misses, if any
``gds``          ``final.gds``               the kit's cell and SRAM layouts
                                             merged in by KLayout
``views``        ``views/``                  abstract LEF and Liberty at
                                             slow, typical and fast
===============  ==========================  =================================

Each stage prints its figures as ``STAGE: ...`` lines and keeps them in
``reports/STAGE.figures``. Timing after the tree is read with propagated
clocks and the port budgets counted from the mean clock arrival, at the
slow and fast corners in one session. After routing, the extraction uses
the kit's nominal rules with the capacitance scaled by 1.12 (slow) and
0.88 (fast), as the sign-off does.

Clock tree
==========

Leaves drive at most 8 sinks within 50 um, which keeps each leaf buffer
beside its registers. The lane array's 819 registers get 262 leaf drivers
spread over the same 930 um of the lanes, at most 8 in any 50 um square::

  clock spread lanes: 819 registers over x 286-1219 y 348-578 um, 262 leaf drivers over x 271-1216 y 348-745 um, at most 8 in a 50 um square
  port tree scan_en: 829 buffers, 4238 pins, largest fanout 8

The skew bound decided the tree's shape. At 0.15 ns the tree builder used
skew on the data paths and ended with 201 ps; at 0.10 ns it came to 113 ps
(latency 1.54 to 1.65 ns) for 0.3% more cell area. At 0.08 ns it reached
96 ps for 0.8%. We took 0.10 ns.

Hold repair keeps 0.03 ns everywhere and 0.1 ns more at the SRAMs' clock
pins. The finished design keeps that margin::

  finish: SRAM hold slow 0.421 ns at u_search_tile.u_macro/A_ADDR[4]
  finish: SRAM hold fast 0.143 ns at u_search_tile.u_macro/A_DIN[16]

Final figures
=============

=========  ========  ======  =========  ========  =====  ======  =======
Stage      Setup ns  TNS ns  Hold ns    Overflow  DRC    Cells   Area um2
                             slow/fast
=========  ========  ======  =========  ========  =====  ======  =======
cts        0.988     0       0.234      -         -      28,916  500,515
                             0.060
grt        0.985     0       0.270      0         -      29,304  501,399
                             0.075
route      0.757     0       0.245      -         0      29,304  501,399
                             0.069
finish     0.757     0       0.245      -         0      29,304  501,399
                             0.069
=========  ========  ======  =========  ========  =====  ======  =======

The cells stay well inside the plan's 36,000. Global routing uses 20% of
the routing resources, with the tightest gcells at 72% of what detailed
routing can fill, and detailed routing ends clean in four iterations. No
antenna violation is left. The change stage found nothing to repair, and
the GDS holds every one of the DEF's 253,687 vias, the 183 signal pins on
datatype 2 with their labels, and the 57 TopMetal1 supply pins.

Sign-off
========

The quick groups passed on the final files::

  PASS  electrical   19 of 19 items passed, 48 s
  PASS  slack        39 of 39 items passed, 48 s
  figures: period_ns=8.474 setup_slack_ns=0.77098 hold_slack_ns=0.065195

The worst setup path is ``u_control.slot_cycle[1]`` into
``u_sums.u_macro/A_DIN[5]``. The worst hold is the input ``frame_start``
into ``u_control.frame_start_q`` at the fast corner, with a zero minimum
input delay. The flow's own figures were within 14 ps of these.

The router's timer finds 38 data outputs of the running-sum SRAM over their
capacitance limit (``u_sums.u_macro/A_DOUT[0]`` to ``[21]`` and ``[32]``
to ``[47]``), because the platform's Liberty of
``RM_IHPSG13_1P_256x48_c2_bm_bist`` gives ``6.4e-14`` in picofarads. The
sign-off reads 64 fF there and passes them (worst ``u_map.u_macro/A_DOUT[1]``
at 36 fF), so no exception is needed.

Change stage
============

On the final database the stage found no miss. To exercise its repair, it
was run on a copy with the clock at 7.6 ns from a scratch SDC. It repaired
setup (-0.105 ns, TNS -0.371 ns) to +0.049 ns with 25 more cells, and the
incremental detailed route ended without violations.

The top on these stages
=======================

The same scripts were tried on the top's placed design in a scratch folder,
with a copy of the top's settings that adds the back-end values of the
partition and one exception. The placement stage of the top sets a false
path from ``scan_en`` to ``iq_clk`` for the flow alone, and without it the
tree stage read -7.8 ns on that crossing. The settings can now give such
exceptions as ``flow_constraints``, which every stage after the tree reads
after the SDC. With it the top gave:

=========  ========  =========  ========  =====  ======  =======
Stage      Setup ns  Hold ns    Overflow  DRC    Cells   Area um2
                     slow/fast
=========  ========  =========  ========  =====  ======  =======
cts        0.328     0.422      -         -      17,211  312,157
                     0.119
grt        0.400     0.333      1         -      17,576  315,795
                     0.117
route      0.234     0.410      -         0      17,603  315,941
                     0.114
=========  ========  =========  ========  =====  ======  =======

The one overflowing gcell edge lies at the north channel's mouth
(1,426 to 1,433 um, 1,526 to 1,534 um), one track over the adjusted
capacity, so the global route stage stops there as it should. The GDS of
this trial took the partition's own GDS for its four instances. The top's
``core_clk`` tree reported latencies of 0.94 to 2.52 ns (1.58 ns of skew
with the partitions among its sinks), which has still to be looked into
before the top's tree can be trusted.

Run times
=========

==========  ======
Stage       Time s
==========  ======
cts         5
grt         2
route       3
finish      2
eco         2
gds         4
image       4
views       3
==========  ======

Not checked
===========

Only the sign-off's slack and electrical groups were run. Routing, antenna,
DRC, LVS, IR drop, power and the clock checks of the sign-off were not, so
the router's clean route and the GDS have not been held to the kit's decks.
The top's back end was tried only in a scratch folder, as above.

=================
Integration notes
=================

Erdre-STE is delivered as one hard macro, ``ste_top``, which holds its four
partitions. This note lists what the chip around it has to provide. Ports,
packets and registers are in the interface specification, and the design in
the specification.

Views
=====

``make handoff`` writes the views of both levels from their final
databases to ``build/handoff/``, in a folder a level (``ste_top/``,
``ste_partition/``) and one for the power virus run (``virus/``). The text
views are committed under ``handoff/`` with the same names, and the sign-off
of each level holds them equal to a fresh build. The repository keeps no
layout, netlist or extraction, so ``make handoff`` rebuilds the GDS, DEF,
netlists and SPEF, and their SHA-256 checksums stand in
``handoff/manifest.txt`` with the commit, the tools' versions and the stage
that made each file. In the table ``LEVEL`` is
``ste_top`` or ``ste_partition``.

=======================  ==================================  =========  ===========================================
View                     File                                Committed  Made from
=======================  ==================================  =========  ===========================================
GDS                      ``LEVEL.gds``                       no         Final DEF with the cells' and SRAMs' layouts;
                                                                        the top's holds the partitions
DEF                      ``LEVEL.def``                       no         Final database
Netlist                  ``LEVEL.v``                         no         Final database, without fill cells
Netlist with supplies    ``LEVEL_pg.v``                      no         Final database, with ``VDD`` and ``VSS``
                                                                        on every cell, macro and partition
LEF abstract             ``LEVEL.lef``                       yes        Top: every layer in use is closed over
                                                                        the outline. Partition: the view the top
                                                                        is built with, TopMetal1 open round the
                                                                        supply straps
Liberty                  ``LEVEL_slow_1p08V_125C.lib``,      yes        One session a corner with only that
                         ``LEVEL_typ_1p20V_25C.lib``,                   corner loaded, from the constraints
                         ``LEVEL_fast_1p32V_m40C.lib``                  without the driving cell. The top is timed
                                                                        with the partitions' views of the corner
SPEF                     ``LEVEL_slow.spef``,                no         Extraction of the routed design at the
                         ``LEVEL_typ.spef``,                            kit's nominal rules, with capacitance
                         ``LEVEL_fast.spef``                            scaled by 1.12, 1 and 0.88
SDC                      ``LEVEL_func.sdc``,                 yes        Each mode read on the final layout, with
                         ``LEVEL_shift.sdc``                            the port budgets resolved against the
                                                                        mean clock arrival at slow and fast
SDC as written           ``constraints/``                    no         Copies of the level's ``constraints/``
                                                                        files, which need the sign-off command's
                                                                        SDC helper
Spare cells              ``LEVEL_spare_cells.csv``           yes        Final DEF: every spare cell with its
                                                                        place, orientation and unit
Virus activity           ``virus/ste_top_virus.saif.gz``     yes        Virus run on the final netlists
Virus power              ``virus/ste_top_virus_power.rpt``   yes        Power of that run
Virus bench command      ``virus/virus_command.txt``         yes        Command line of that run
=======================  ==================================  =========  ===========================================

The partition's Liberty and LEF are copies of the views that the top is
built and signed off with. ``make handoff-update`` copies the committed
files of the last ``make handoff`` to ``handoff/``.

Release 2.0
===========

Release 2.0 is the 125 MHz grade of the macro and a drop-in for release
1.x. For the chip:

* ``core_clk`` runs at 125 MHz (8.0 ns) at the slow corner. The port
  budgets in ns, ``iq_clk`` at 100 MHz and scan shift at 25 MHz do not
  change.
* The die, the abstract's outline and every pin (474, supply pins
  included) keep release 1.x's place, layer and size; ``make check-pins``
  compares the new abstracts with release 1.x's, kept in ``flow/pins/``.
  The obstructions and the Liberty views are new.
* The macro draws about 6% more: the virus run takes 263.1 mW at the
  typical corner (247.3 mW in release 1.1), each rail 218.9 mA at 1.2 V,
  and no tap carries more than 39.1 mA (section "Supply taps").
* The IR drop at 1.25 times the virus power is 1.340% on the worst rail
  (VSS), from 1.277% (section "IR-drop budget").
* The gated count of release 1.1 is part of the sources, so the status
  record is release 1.1's.
* Both levels carry spare cells for metal-only changes, listed with their
  places in ``LEVEL_spare_cells.csv``.
* The scan chains are new: the top's three core chains now hold 927 flops
  each and the partitions' 1,046, so patterns must be generated again. In
  ``shift`` the sign-off now times ``scan_en`` itself at 40 ns.
* The clock arrival at the port registers moves (section "Clocks and
  resets").

Release 2.1
===========

Release 2.1 is release 2.0's routed top with one metal-only change: a
configuration beat at an address that is none of the seven registers is
counted in the status record's drop count (interface, section "Parser
rules"). The partition is release 2.0's. For the chip:

* Only metal and via masks of ``ste_top`` change: Metal1 to Metal5,
  TopMetal1 and Via1 to TopVia1. Every cell keeps its place, and the base
  layers, TopVia2 and TopMetal2 are release 2.0's, which the change's
  sign-off checks against release 2.0's routed top. The partitions' masks
  do not change.
* The host sees the drop count step for every write to an unknown
  address. A status record holds the counts of every beat accepted before
  its frame's START beat (interface, section "Where requests meet").
* Ports, pins, outline, the LEF abstract and the scan chains are release
  2.0's. The Liberty views differ by at most 51 ps (the clock-to-output of
  ``m_axis_tdata[1]`` at the slow corner), because the router moved a few
  wires beside the change. The worst setup slack at the top is unchanged
  (+0.334 ns), the worst hold is +0.128 ns against +0.127 ns, and the
  count's own paths keep +0.356 ns of setup.
* Power and IR drop stay within 0.1% of release 2.0's (run record
  "Release 2.1").
* The changed top's views stand in ``handoff/ste_top_unknown_writes/``
  at release 2.1's commit (9c1675d), beside release 2.0's. The manifest of
  that commit marks each file that differs from release 2.0's top, and
  the spare list marks the 14 spares that the change used. Later sources
  carry the count in the RTL and hand off no separate changed top.

Release 3.0
===========

Release 3.0 is the 125 MHz grade with clock gates on the registers that
hold in most of their cycles, a clock tree built for power, and release
2.1's count of unknown writes in the RTL (run record "Release 3.0"). For
the chip:

* The die, the abstract's outline and every pin keep release 1.x's place,
  layer and size (``make check-pins``). Function, point time and the status
  record are release 2.1's.
* The macro draws less: the sustained workload takes 139.41 mW at the
  typical corner (184.85 mW in release 2.0) and the virus 216.83 mW
  (263.07 mW), each rail 181.1 mA at 1.2 V, and no tap carries more than
  32.0 mA (section "Supply taps").
* The IR drop at 1.25 times the virus power is 1.125% (VSS) on the worst rail,
  from 1.340% (section "IR-drop budget").
* The Liberty views, the obstructions of the abstracts and the clock
  arrival at the port registers are new (section "Clocks and resets").
* Of the 37 hand-off files, 30 differ from release 2.0's (every view of
  both levels and the virus run's activity and power); the constraint files
  and the virus command are unchanged. ``handoff/manifest.txt`` holds the
  checksums of release 3.0's files, from the build of record at 189f387.
* Every clock gate (108 a partition, 72 in the top) opens in ``shift`` by
  its test enable on ``scan_en``, and in reset. The scan chains hold the
  same flops in a new order, so patterns must be generated again; in
  capture a gate follows its functional enable.

Release 4.0
===========

Release 4.0 adds a memory self-test of all 18 SRAMs inside both levels
(specification, section "Memory self-test"; run record "Release 4.0").
For the chip:

* Three new pins on the south edge beside the scan pins: ``mbist_start``
  (input, asynchronous) at x = 1,318.56 um, ``mbist_done`` at 1,319.52 um
  and ``mbist_fail`` at 1,320.48 um, each Metal2, 0.20 x 0.72 um. Every
  earlier pin keeps release 1.x's place, layer and size (``make
  check-pins``), and the die is unchanged.
* ``mbist_start`` must be driven, low in functional use. ``mbist_done`` and
  ``mbist_fail`` are 0 after a reset and may be left open.
* After a self-test the core stays in reset until the next ``rst_n``, and
  the SRAMs' contents are lost (section "Memory self-test").
* The sustained workload draws 139.33 mW (139.41 mW in release 3.0), the
  virus 216.74 mW and the self-test 76.55 mW, at the typical corner.
* The Liberty views, abstracts and the scan chains' order are new, with 632
  more scan flops (20,395); patterns must be generated again.


Release 5.0
===========

Release 5.0 adds stuck-at scan patterns for both levels (specification,
section "Manufacturing test of the logic"; run record "Release 5.0").
For the chip:

* The patterns of the block are the top's, ``ste_top.stil`` (STIL 1.0 with
  the protocol) and ``ste_top.patterns`` (the same in the project's text
  form), built by ``make handoff`` and listed with their checksums in
  ``handoff/manifest.txt``. Section "Test" gives the protocol, the counts,
  the test time and the coverage.
* Each SRAM wrapper gained observe flops on its macro's inputs (16 a
  partition, 8 at the top), so the chains are 1,081, 1,081, 1,081 and 1,079
  flops long in each partition and 974, 974, 974 and 257 at the top.
* The hand-off adds the capture mode's constraints (``LEVEL_capture.sdc``),
  timed by the project's own run (section "Test").
* No pin, layer or place changes, and the die is unchanged.
* The sustained workload draws 141.12 mW, over the 140.8 mW limit kept
  from release 3.0 (section "Known limits").


Clocks and resets
=================

``core_clk`` (125 MHz, 8.0 ns) and ``iq_clk`` (100 MHz, 10 ns) are
independent. No data crosses between them, so the chip may start and stop
them in any order. Each clock is buffered inside the macro, and the chip's
tree should be balanced to the mean arrival at the macro's port registers,
from the top's sign-off run (``build/signoff/ste_top_125``, ``func``) of
release 4.0:

=========  =========  ===========  ========
Clock      Slow (ns)  Typical      Fast
=========  =========  ===========  ========
core_clk   2.078      1.302        0.862
iq_clk     1.303      0.853        0.597
=========  =========  ===========  ========

The sign-off reads a port skew of 89 ps, the widest spread of the port
registers' arrivals about that mean (release 4.0's run of record).

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. The sequence after power-up is:

#. Start both clocks and hold ``rst_n`` for at least 4 ``core_clk`` cycles
   and ``iq_rst_n`` for at least 4 ``iq_clk`` cycles, with ``test_mode``
   and ``scan_en`` low.
#. Release ``rst_n``. The core leaves reset on the second rising edge after
   the port rises, and every ready rises on the next edge.
#. Release ``iq_rst_n``, before or after ``rst_n``. The first sample that
   stage 1 captures is the one present at the third rising edge of
   ``iq_clk`` after the port rises, and ``iq_out_data`` is 0 until it has
   passed.
#. The host writes SESSION, the grid registers and then START (section
   "Host and tile source").

Either reset may be asserted alone later, and the other domain runs on. A
frame in progress when ``rst_n`` is asserted is lost without its partial
results.

Host and tile source
====================

The engine asks for every tile it needs with a request word and expects the
answer on the input stream, led by the echoed request word. The source must:

* answer every request once, in any order, within about 500 cycles to keep
  the throughput target, and send a beat whenever ``s_axis_tready`` is high;
* serve kernels from the previous frame and search tiles from the current
  one, repeating the nearest edge sample outside the frame;
* go on answering requests across a frame boundary, using the request
  word's frame bits to choose the frame.

After every ``rst_n`` the host writes a SESSION that no unanswered request
can carry, then the grid registers, then START. Records leave in row order
within a column and in any order between columns, and each frame ends with a
status record that carries the drop count.

I/Q bus
=======

``iq_in_data`` passes through two register stages on ``iq_clk``, stage 1
at the west end of the spine and stage 2 at the east end, and leaves on
``iq_out_data`` two rising edges later. It has no handshake. Each bit is
one flop from the pin at both ends, behind an input buffer or before an
output buffer.

The budgets are counted from the mean ``iq_clk`` arrival at the macro's
I/Q registers (table in section "Clocks and resets"), with minimum delays
of 0 ns. Slacks are those of the top's sign-off run, inside the macro:

==================  ========  ========  ===============  ==================
Port                Outside   Minimum   Setup, slow      Hold, fast
==================  ========  ========  ===============  ==================
``iq_in_data``      5.5 ns    0 ns      met              +0.090 ns
``iq_out_data``     5.0 ns    0 ns      met              met
==================  ========  ========  ===============  ==================

The sign-off's reports keep the worst paths only, and no ``iq_out_data``
path and no ``iq_in_data`` setup path is among them; every one passed. For
example, at the fast corner the
macro's I/Q registers see a rising edge 0.499 ns after it reaches the
``iq_clk`` pin, so ``iq_in_data`` must not change until 0.499 ns after that
edge at the pin, and must arrive within 5.999 ns of it (5.5 ns after the
registers' edge). The hold margin
inside is small because the data path is the input buffer alone (run
record "Timing after the last grid change"), so the chip should not count
on more than the 0 ns minimum. The uncertainty of ``iq_clk`` is 0.30 ns
for setup and 0.05 ns for hold. In ``shift`` and ``capture`` both budgets
are 20 ns at 40 ns.

Port budgets
============

Each level was closed against the budgets of its locked limits and its
sign-off configuration. Every port is driven by ``sg13g2_buf_4`` and
loaded with 15 fF, and every minimum delay is 0 ns.

=================================  ========  ==========  ======================
Ports                              Clock     ``func``    ``shift``, ``capture``
=================================  ========  ==========  ======================
Top, ``s_axis_*``                  core_clk  4.2 ns      20 ns
Top, ``req_*``                     core_clk  3.8 ns      20 ns
Top, ``m_axis_*``                  core_clk  3.4 ns      20 ns
Top, ``iq_in_*``                   iq_clk    5.5 ns in   20 ns
Top, ``iq_out_*``                  iq_clk    5.0 ns out  20 ns
Top, other ``scan_*``, test_mode   core_clk  4.2 ns      20 ns
Top, scan ports of chain 19        iq_clk    4.2 ns      20 ns
Top, ``rst_n``, ``iq_rst_n``       own       0 ns        20 ns
Partition, every port              core_clk  5.0 ns      10 ns
=================================  ========  ==========  ======================

The resets are bounded by one period of their clock from the port, with no
hold check, since each is released through a synchronizer. The budgets of
the top's ``scan_*`` ports in ``func`` come from its sign-off
configuration, not from the locked limits, because ``scan_en`` and
``test_mode`` are held low there by case analysis. In ``shift``
``test_mode`` is held high and ``scan_en`` is timed with its 20 ns. A partition port's
5.0 ns covers the top's flop, the spine wire and its buffer, so every
crossing between the levels is one wire between flops.

Floorplan and pins
==================

The macro is 2,919.84 x 2,532.60 um, with its origin at the lower left
corner. Its 475 signal pins are placed on the die edge, 0.72 um long,
the 472 of release 1.x exactly where it has them and the self-test's three
beside the scan pins: requests, both streams, the core clock
and reset on the north edge within 150 um of the centre line (x = 1,459.92
um), scan and test on the south edge in the same stretch, the I/Q input
with its clock and reset on the west edge and the I/Q output on the east
edge, just above the spine's south edge (y = 1,065.96 um). From the top's
final DEF, as printed by ``scripts/pin_table.py`` (``--list`` gives every
pin with its position):

=====================  =====  ==============  ==================  =====
Group                  Edge   Layers          Span (um)           Count
=====================  =====  ==============  ==================  =====
core_clk, rst_n        North  Metal2, Metal4  x 1,321.4-1,408.8   2
Tile requests          North  Metal2, Metal4  x 1,516.3-1,608.5   34
Envelope stream        North  Metal2, Metal4  x 1,425.1-1,499.0   69
Displacement stream    North  Metal2, Metal4  x 1,310.9-1,609.4   67
scan_en, test_mode     South  Metal2          x 1,317.6-1,402.1   2
scan_in                South  Metal2, Metal4  x 1,309.9-1,608.5   20
scan_out               South  Metal2, Metal4  x 1,313.8-1,609.4   20
mbist_*                South  Metal2          x 1,318.6-1,320.5   3
iq_clk, iq_rst_n       West   Metal3          y 1,150.4-1,183.1   2
iq_in_data             West   Metal3          y 1,074.8-1,182.3   128
iq_out_data            East   Metal3          y 1,074.8-1,181.5   128
=====================  =====  ==============  ==================  =====

The north groups interleave over the stretch, and so do the scan ports on
the south edge. The full list is not kept in the repository: the script
prints it from the DEF.

Metal use and keep-outs
=======================

The macro uses every metal layer, and TopMetal2 over its whole die. From
the top's final DEF and sign-off run:

==========  =========================================================
Layer       Use
==========  =========================================================
Metal1      Cell pins and supply rails
Metal2-5    Signals of the top and of the partitions; Metal5 supply
            straps in the spine and the partitions
TopMetal1   Some signal wire in the spine; supply straps, 2.2 um,
            in the spine, the channel and the partitions (their pins)
TopMetal2   Supply only: 83 straps across the whole width, 10 um wide
            every 30 um, VSS at y = 40.24 + 60k um (42 straps) and VDD
            at y = 70.24 + 60k um (41 straps)
==========  =========================================================

The top never routes a signal over a partition, whose abstract blocks
every layer up to TopMetal1 but its supply straps. For the chip the whole
die is a keep-out on every layer: nothing may be routed over the macro,
and TopMetal2 can only meet the macro's own straps. Each TopMetal2 strap
also ends in a pin, 2 um wide, on the west and east edges.

Supply taps
===========

Supply enters at six TopMetal2 taps a rail, 10 um squares on the first and
last straps of each net, and the chip grid must reach each of them. Their
current at the virus power (216.8 mW, 180.6 mA a rail at 1.2 V) is summed
over the branches that leave each tap's square in the static IR solve of
the top's sign-off run of record "Release 4.0" (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``),
by ``scripts/tap_currents.py``:

The VDD taps are at y = 70.24 um (south) and 2,470.24 um (north), the VSS
taps at 40.24 and 2,500.24 um, and each rail's taps at the same three x:

====  ========  ==========  ==========
Rail  x (um)    South (mA)  North (mA)
====  ========  ==========  ==========
VDD   483.29    28.0        31.6
VDD   1,459.92  29.6        31.9
VDD   2,436.55  28.0        31.5
VSS   483.29    31.3        28.0
VSS   1,459.92  31.9        30.1
VSS   2,436.55  31.1        28.2
====  ========  ==========  ==========

No tap carries more than 31.9 mA (32.0 mA in release 3.0, 39.1 mA in
release 2.0). Note
that the VDD taps lie 30 um inside the VSS strap at each edge, so a
TopMetal2 wire from outside the die cannot reach them without crossing
VSS. They suit a connection from above, such as a pad opening. Feeding the
straps' ends at the west and east edges instead is possible, but the IR
analysis did not model it.

IR-drop budget
==============

The static drop is 2% a rail over the whole macro at 1.25 times the power of
the virus run, of which 1.1% is the top's and 0.5% each partition's. The
chip grid above the taps is outside this budget. The sign-off runs give
0.574% for the top and 0.035% for the partition at the virus power. The
levels summed at their worst node, times 1.25, give 0.717% (VSS), and the
flat solve of both grids from the six taps gives 0.880% on VDD and 1.217%
on VSS at 1.25 times the virus power, 270.9 mW (run record "Release
4.0"). The self-test draws 76.55 mW, so the virus's budget covers it.

Corners
=======

Both levels were signed off at three corners, each timed in a session of
its own with only that corner's Liberty loaded. The kit's extraction rules
are nominal, so the slow and fast corners scale their capacitance.

===================  ===============  ===============  ===========  ===============
Corner               Cells            SRAMs            Extraction   Checks
===================  ===============  ===============  ===========  ===============
``slow_1p08V_125C``  1.08 V, 125 C    1.08 V, 125 C    1.12 x C     setup, hold
``typ_1p20V_25C``    1.20 V, 25 C     1.20 V, 25 C     nominal      power, clock slew
``fast_1p32V_m40C``  1.32 V, -40 C    1.32 V, -55 C    0.88 x C     hold
===================  ===============  ===============  ===========  ===============

The kit has no fast SRAM view at -40 C, so the fast corner takes the SRAMs'
-55 C view under the cells' -40 C name. The partition's Liberty views,
which the top was timed with, follow the same pairing. Each is a timing
model written from the routed partition with the flow's extraction of that
corner and its clock propagated, so it carries the partition's insertion
delay. Hold repair keeps 0.10 ns of extra margin at every SRAM clock pin.

Test
====

The design is fully scanned, with 20 chains. ``scan_in[4k+j]`` and
``scan_out[4k+j]`` serve chain ``j`` of ``u_partition_k``, and 16 to 19 are
the top's own. The chains below were traced from each ``scan_in`` to its
``scan_out`` in the final netlists by ``scripts/scan_chains.py``. All
20,467 scan flops are on a chain, the self-test's 252 result flops and the
SRAMs' 72 observe flops among them. The first stage of each reset
synchronizer (one in each partition, two at the top) and of the top's
``mbist_start`` synchronizer, the spare flops and the SRAMs are not.

============  =====  ========  ================================================  ======================================================
Chain         Flops  Clock     First flop                                        Last flop
============  =====  ========  ================================================  ======================================================
0, 4, 8, 12   1,081  core_clk  ``u_peak.rem_q[7]``                               ``u_normalizer.index_1q[3]``
1, 5, 9, 13   1,081  core_clk  ``u_normalizer.index_2q[4]``                      ``u_lanes.g_lane[12].u_lane.sum[14]``
2, 6, 10, 14  1,081  core_clk  ``u_lanes.g_lane[12].u_lane.product_q[7]``        ``u_normalizer.window_variance_q[6]``
3, 7, 11, 15  1,079  core_clk  ``u_normalizer.window_variance_q[10]``            ``u_running_sum.window_sum[55]``
16            974    core_clk  ``u_track_store.u_store_a.read_data_q[0]``        ``u_request_arbiter.sent_word_q[10]``
17            974    core_clk  ``u_regularizer.capture_q[39]``                   ``u_output_fifo.entry_q[119]``
18            974    core_clk  ``u_output_fifo.entry_q[248]``                    ``u_track_store.u_store_b.read_data_q[62]``
19            257    iq_clk    ``u_iq_passthrough.stage1_q[78]``                 ``u_iq_passthrough.stage2_q[8]``
============  =====  ========  ================================================  ======================================================

The names of chains 0 to 15 are inside their partition. A load takes 1,081
shift cycles, 43.2 us at 25 MHz.

Scan patterns
-------------

The chip applies the top's patterns, which test the whole block from its
ports: ``ste_top.stil``, or ``ste_top.patterns`` in the project's text
form, from ``make handoff``. Each tester cycle is 40 ns. Inputs change at
0 ns, ``scan_out`` and the measured outputs are strobed at 15 ns, and both
clocks are high from 20 ns to 30 ns (interface specification, section "Scan
test"). The patterns run in this order:

#. With both resets asserted, raise ``test_mode``, which may change only
   while both resets are asserted, then release both resets at 0 ns of a
   cycle. The synchronizers are bypassed, so each domain leaves reset as
   its port rises.
#. The chain test: with ``scan_en`` high, shift a 0011 sequence through
   every chain and out again, comparing every ``scan_out`` bit.
#. The reset pattern: load every chain with ones, lower ``scan_en``, assert
   ``rst_n`` and ``iq_rst_n`` for one cycle with no clock pulse, release
   them and unload. It tests the flops' resets and the reset trees.
#. The capture patterns: for each, load every chain with ``scan_en`` high
   (the previous response shifts out at the same time), lower ``scan_en``,
   force the inputs, strobe the outputs, pulse ``core_clk`` and ``iq_clk``
   once in the same cycle, and raise ``scan_en`` again. No data crosses
   between the clocks, so the two pulses may come in either order.
#. To leave test mode, assert both resets, then lower ``test_mode``.

``mbist_start`` stays low throughout. The clock gates take their test
enable from ``scan_en``, so every register is clocked while shifting, and
in capture each gate follows its functional enable.

=======================  =================  =================
Figure                   ``ste_top``        ``ste_partition``
=======================  =================  =================
Collapsed faults         682,647            151,249
Test coverage            98.24%             98.26%
Fault coverage           96.61%             96.90%
Capture patterns         2,488              671
Longest chain            1,081              1,081
Test cycles at 25 MHz    2,695,261          729,267
Test time at 25 MHz      107.8 ms           29.2 ms
Masked (X) bits          1,196,168          64,400
=======================  =================  =================

Each level also has one chain test and one reset pattern. The masked bits
are those that a pattern cannot predict: the SRAMs'
outputs, which reach only their read registers, and what depends on them.
The coverage reports (``LEVEL_coverage.rpt``) list every fault class by
cause and unit, and ``LEVEL_faults.csv`` every collapsed fault with its
class and the pattern that detects it.

A partition's patterns (``ste_partition.stil``) force and measure the
partition's own ports. In the block those ports are wired to the top's
flops, so they apply to the four partitions at once (the same data into
``scan_in[4k+j]`` for every ``k``) only with the top's chains loaded so
that the flops that drive each partition's inputs hold the forced values,
which this release does not provide. The partition's ``mbist_start`` comes
from a top flop that holds its inverse.

The capture mode is timed by ``make capture-timing``, not by the sign-off
command, whose locked limits name clocks for ``func`` and ``shift`` only:
each level alone and the flat hierarchy at the slow corner for setup and
the fast corner for hold, with the sign-off's derates and uncertainties.
``LEVEL_capture.sdc`` holds its constraints.


Memory self-test
================

The self-test runs on ``core_clk`` at 125 MHz in the functional mode, with
``test_mode`` and ``scan_en`` low, and needs no other clock or setting. A
tester runs it as follows:

#. Hold ``rst_n`` for at least 4 cycles with ``mbist_start`` low, and
   release it. Keep ``mbist_start`` low up to the fourth rising edge of
   ``core_clk`` after ``rst_n`` rises.
#. Raise ``mbist_start`` and keep it high for at least three cycles. It is
   synchronized by two flops, so it needs no timing to the clock.
#. ``mbist_done`` rises 10,253 rising edges of ``core_clk`` after
   ``mbist_start`` rises (one more if the synchronizer misses the first),
   82 us at 125 MHz. ``mbist_fail`` is valid with it. Both hold until
   ``rst_n`` or the next start.
#. To learn which memory failed, where, and in which pass and element:
   assert ``rst_n`` and ``iq_rst_n``, raise ``test_mode``, release the
   resets, raise ``scan_en`` and shift the chains out at 25 MHz. The result
   registers have no reset, so they hold the test's records through these
   steps.
#. Assert ``rst_n`` before the block is used again.

During the test every core port stands at its reset value and no transfer
is taken or offered. The I/Q pass-through runs on. The test draws 76.55 mW
at the typical corner (``make virus-power``, run ``test=mbist_power``),
below the virus's 216.74 mW, so the supply and IR budgets of the virus
cover it.

Each partition holds four records (memory 0 the kernel strip, 1 the search
tile, 2 the running sums, 3 the correlation map) and the top two (0 track
store A, 1 track store B). A record is a fail flag, the first failing
address, its pass and its element (1 to 5 for M1 to M5). In the netlist
the fields of all memories of a level form one vector each:
``fail_q[m]``, ``fail_address_q[8m + b]`` (partition) or ``[9m + b]``
(top), ``fail_pass_q[2m + b]`` (partition) or ``[m]`` (top) and
``fail_element_q[3m + b]``, under ``u_mbist`` of each level.
``handoff/ste_top/ste_top_mbist_results.csv`` lists all 252 of these flops
with their chain, their place counted from ``scan_in`` and the shift after
which ``scan_out`` shows them. They lie in chains 0 and 1 of each partition
(``scan_out[4k]`` and ``scan_out[4k + 1]``) and chain 18 of the top. On
the final netlists of release 4.0 a self-test with injected faults and
this unload gave every record bit at its listed place (``make
mbist-unload``).


Known limits
============

* The sign-off times ``func`` and ``shift``. The capture mode is timed by
  the project's own run (``make capture-timing``), and shift and capture
  at 25 MHz only.
* The sustained workload draws 141.12 mW, 0.32 mW over the 140.8 mW kept
  from release 3.0. The SRAMs' observe flops are sinks of the core clock's
  tree far from the others, and the trees grew (run record "Release
  5.0").
* The stuck-at patterns reach 98.24% (top) and 98.26% (partition) test
  coverage. Faults that only a macro could show (the buffers and tie cells
  between the observe taps and the SRAM pins) and those behind the SRAMs'
  unknown outputs stay untested by the patterns. No transition-delay
  (at-speed) patterns are given.
* A partition's patterns cannot yet be broadcast to the four partitions in
  the block (section "Test").
* The self-test finds what March C- finds in each memory (stuck cells,
  transitions, two addresses on one word, coupling between words, a stuck
  read bit of either port of the two-port). It records no failing bit, and
  it never works both ports of the search tile in one cycle, so a fault
  that shows only then is not covered.
* The SRAMs' fast Liberty is at -55 C against the cells' -40 C (section
  "Corners").
* Mutants that no bench test reaches survive in the three fixed draws of
  each level, each argued in the run record "Mutants and coverage" to
  change no port under legal input. Every draw meets the sign-off's bars.
* The frame number's wrap from 65,535 to 0 is simulated by a run of our own
  (``make bench-wrap``), not by the sign-off's bench, whose time budget it
  would exceed.

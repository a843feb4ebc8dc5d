==========================================
Partition floorplan and global placement
==========================================

The partition was taken from its synthesized netlist through the
floorplan, scan swap, power grid and global placement with ``make
ci-flow``, which also draws the picture, holds the placed design to the
floorplan and scan targets, and proves the placed netlist equal to the RTL.
The whole run takes under half a minute on 4 threads.

Outline
=======

The core width follows from the two SRAMs on the north edge, the search
tile (702.83 um) and the running sums (596.48 um), with a 20 um keep-out on
each side of both: 1,379.31 um. We round it up to 2,896 sites, 1,390.08 um,
which leaves about 10 um for snapping the macros to the site grid.

The height comes from 52% utilization of the core by cells and macros. The
cells are the synthesized netlist plus an allowance for scan, the clock
tree and repair:

=======================================  ============
Item                                     Area um2
=======================================  ============
Synthesized cells                        395,746
Scan flops, 4,164 swaps of about 14.5    60,441
Tree and repair, 20% of the two above    91,237
Planned cells                            547,425
SRAMs                                    244,732
Total                                    792,157
=======================================  ============

The scan figure is the Liberty area of each flop's scan twin less its own,
counted by the floorplan stage. The 20% is the upper end of what clock tree
and repair added on IHP blocks of this size, chosen because every SRAM
input will need hold buffers (see below). The height is then
792,157 / (0.52 x 1,390.08) = 1,095.9 um, or 290 rows of 3.78 um:

========  ===================  ====================
Outline   Width x height um    Note
========  ===================  ====================
Core      1,390.08 x 1,096.20  290 rows
Die       1,399.68 x 1,103.76  4.80 um and 3.78 um
                               round the core
========  ===================  ====================

The floorplan prints it::

  outline: cells 395746 um2, scan 60441 um2, planned 547425 um2, macros 244732 um2
  outline: core 1390.08 x 1096.20 um, die 1399.68 x 1103.76 um, utilization 0.520

This is 206 um taller than the specification's 1,390 x 890 um, which took
the plan's 397,000 um2 as the whole cell area. With two partitions and the
400 um spine the die of the top would grow from about 2,240 um to about
2,650 um high.

Placement
=========

Global placement runs twice: once plain, after which the flops are
stitched into four chains by location, and once timing driven from there.
Between the two, buffer trees are built (scan_en, the reset tree and the
sample window's broadcast) and the design is timed without sizing, so that
the RTL's own slow paths show. The estimate is at the slow corner with
placement parasitics, 5% derates and 0.25 ns uncertainty, clocks ideal:

==========================  ========  ========  ==================  ========
Point                       WNS ns    TNS ns    Failing endpoints   Hold ns
==========================  ========  ========  ==================  ========
Buffered, not sized         -0.499    -4.470    19                  -0.502
Timing-driven placement     0.000     0.000     0 (worst +0.296)    -0.544
==========================  ========  ========  ==================  ========

The target of this stage is -0.42 ns, and the placed design meets it. The
paths that miss before sizing, by module::

  module                                   endpoints failing    worst       TNS
  u_normalizer -> u_normalizer                    14      14   -0.499    -3.613
  u_control -> u_normalizer                        3       3   -0.293    -0.527
  u_window -> u_lanes                              2       2   -0.252    -0.329

The worst runs from ``u_normalizer.div_den_q[17]`` to
``u_normalizer.div_rem_q[21]`` through 47 cells: the divider's two
restoring steps a cycle, each a 17-bit compare followed by a subtract and a
select. Taking the quotient bit from the sign of the 17-bit difference would
leave one carry chain a step. After timing-driven placement the same
normalizer paths are the nearest, at +0.296 ns.

The hold misses are all SRAM inputs, whose Liberty asks 0.99 ns of hold at
the slow corner (for example ``u_running_sum.window_sum[8]`` to
``u_sums.u_macro/A_DIN[40]``, -0.539 ns). They are left to hold repair after
the clock tree.

The placed design has 27,269 instances at 47.7% utilization. Repair could
not meet the capacitance limit at 38 SRAM data outputs (such as
``u_sums.u_macro/A_DOUT[21]``), whose Liberty gives ``max_capacitance :
"6.4e-14"`` in a file whose unit is the picofarad, so the limit is zero.
The sign-off will need these pins under ``[[timing.macro_pin]]``.

Checks
======

Every stage stops on an SDC query that matches nothing and on an untimed
part of the design (``check_setup``). The floorplan stops on a macro off
the manufacturing grid, outside the core or closer than two keep-outs to
another, and the grid on an unconnected supply pin or a split grid
(``check_power_grid``). Placement runs ``check_placement`` and
``check_power_grid`` again. A copy of the partition's SDC with
``frame_done`` misspelled stopped the floorplan as it should::

  Error: ste_partition_func.sdc, 13 get_ports frame_finished matches nothing

``scripts/check_layout.tcl`` holds the placed DEF to the settings: all 23
items passed, among them::

  check pass utilization: 47.4% placed against 52% planned (core 1390.08 x 1096.20 um)
  check pass pin_window: 0 pins outside the east 600 um of the south edge
  check pass scan_chains: 4 chains hold 4163 of 4163 scan flops

With a copy of ``flow/ste_partition.tcl`` that asks for the search tile in
MX, the check fails and exits 1::

  check FAIL orientation_u_search_tile.u_macro: R0, MX wanted
  check: 1 failed

The equivalence check proved ``5_place.v`` equal to the RTL in both jobs
(functional, and with ``test_mode`` free), in 10 s.

Run times
=========

=========  ======
Stage      Time s
=========  ======
synth      5
floorplan  1
scan       1
pdn        1
place      9
image      2
check      2
equiv      10
=========  ======

Not checked
===========

The clock tree, routing, hold repair, IR drop and the partition's LEF and
timing views are beyond this stage and were not run. Congestion was not
estimated. The sign-off was run only in its early form, from a scratch
configuration.

=====================================
Top floorplan and global placement
=====================================

The top was taken from its synthesized netlist through the floorplan, scan
swap, power grid and global placement with ``make top-flow``, which also
draws the picture and holds the placed design to its floorplan and scan
targets. The partitions stand in as the abstract and timing views of the
placed partition (``make views-ste_partition``). These come from the
partition before its clock tree and routing, so their clock insertion is
zero and their arcs carry placement parasitics only. They must be written
again from the routed partition.

Partition views
===============

``flow/views.tcl`` runs once for each corner, in a session that loads only
that corner's cell and SRAM Liberty, and times the partition from a copy of
its constraints without the ``set_driving_cell`` line. It writes
``ste_partition_slow_1p08V_125C.lib``, ``ste_partition_typ_1p20V_25C.lib``
and ``ste_partition_fast_1p32V_m40C.lib`` (the SRAMs' fast corner is at
-55 C). The slow session also writes the abstract LEF: Metal1 to Metal5 are
closed over the whole outline, and TopMetal1 is closed everywhere but on
the 57 supply straps and a spacing round each (171 rectangles), so that the
top can drop its TopMetal2 grid onto them. The signal pins on Metal2 to
Metal4 lie under the closed layers, as the router's own abstract leaves
them. Each view takes about a second.

Outline
=======

The die is two partitions wide and high, with the 60 um channel, the spine
and a margin, all on whole sites (0.48 um) and rows (3.78 um):

=============  ===========================================  ============
Item           Sum                                          um
=============  ===========================================  ============
Width          30.24 + 2 x 1,399.68 + 60.00 + 30.24         2,919.84
Height         30.24 + 2 x 1,103.76 + 400.68 + 30.24        2,668.68
Margin         63 sites, 8 rows                             30.24
Spine          106 rows                                     400.68
=============  ===========================================  ============

The spine has rows only (104 of them, y = 1,137.78 to 1,530.90), with an
empty row against each partition so that the top's rails keep clear of
their edges. The channels and margins have no rows and carry wires only.

=================================  ===========  ======  ==================
Instance                           Place        Orient  Lower left, um
=================================  ===========  ======  ==================
u_partition_0                      north west   R0      30.24, 1,534.68
u_partition_1                      north east   MY      1,489.92, 1,534.68
u_partition_2                      south west   MX      30.24, 30.24
u_partition_3                      south east   R180    1,489.92, 30.24
u_track_store.u_store_a.u_macro    spine, west  R0      50.40, 1,323.00
u_track_store.u_store_b.u_macro    spine, east  R0      2,085.12, 1,323.00
=================================  ===========  ======  ==================

The channel's axis is x = 1,459.92, and the four pin windows span
x = 829.92 to 2,089.92 on the spine's two edges. The stores lie along the
spine's north edge at its ends with 20 um keep-outs, their pins facing down
into the spine. Four placement regions are found by instance name:

================  ================================  ===========================
Region            Members                           Box, um
================  ================================  ===========================
stage1            u_iq_passthrough.stage1_q* (128)  30.24, 1,137.78, 215 x 76
stage2            u_iq_passthrough.stage2_q* (128)  2,674.56, 1,137.78, 215 x 76
store_a_read      store A read_data_q* (44)         under store A, 784 x 7.56
store_b_read      store B read_data_q* (44)         under store B, 784 x 7.56
================  ================================  ===========================

The north ports (172) lie within 150 um of the axis, the scan ports (42) on
the south edge likewise, and the I/Q ports on the west (130) and east (128)
edges beside the spine's south strip. Signals may use Metal2 to TopMetal1
(Metal1 is left to the cells and rails), and TopMetal2 carries power only.
Metal1 to Metal5 have one track grid each, 0.48 um in x and 0.42 um in y.
Soft blockages keep cells out of the 5 rows under each channel's mouth,
120 um wide about the axis, where the ports' wires fan out.

Power grid
==========

TopMetal2 straps (10 um, 60 um pitch a pair) cross the whole die and drop
onto the partitions' TopMetal1 pins, 489 vias on VDD and 535 on VSS for
each partition. TopMetal1 (2.2 um, 75.6 um), Metal5 (2.2 um, 37.8 um) and
the Metal1 rails fill the spine. Each store has its own Metal5 straps,
which cross its VDD! band (0 to 38.8 um from the pin edge), its VDDARRAY!
band (45.5 to 191.3 um) and VSS!, with VDDARRAY! tied to VDD. Without a
Metal1 to Metal5 connection the grid generator left the rails between the
spine's Metal5 straps unjoined (PDN-0179). That connection takes one stack
of 4 cuts an overlap, because a full via array along each rail cut every
vertical track of the spine (see the record Top global-route overflow).
Twelve Metal5 ends of store B's
straps overlap a TopMetal1 strap too little for a via (PDN-0110); they are
joined elsewhere.

The specification's taps (x = 480, 1,450 and 2,420 um on a 2,900 um die)
are scaled by the die's width, as fractions 0.16552, 0.5 and 0.83448, and
put on the outermost TopMetal2 strap of each rail as 10 um pins. These are
the sources for the sign-off configuration:

======  ======  ====================================================
Net     Edge    Taps on TopMetal2, x, y in um
======  ======  ====================================================
VDD     north   (483.29, 2,590.24) (1,459.92, 2,590.24) (2,436.55, 2,590.24)
VDD     south   (483.29, 70.24) (1,459.92, 70.24) (2,436.55, 70.24)
VSS     north   (483.29, 2,620.24) (1,459.92, 2,620.24) (2,436.55, 2,620.24)
VSS     south   (483.29, 40.24) (1,459.92, 40.24) (2,436.55, 40.24)
======  ======  ====================================================

Every supply pin is on its net and ``check_power_grid`` finds both nets
joined, from these taps.

Scan
====

The top reuses the partition's swap (``flow/scan.tcl``): 2,917 flops
became scan flops and the two synchronizer first stages stay plain. After
the first placement the flops are sorted by the port behind their clock
and ordered along 40 um columns from west to east, so that chain 19 goes
once along the spine and chains 16 to 18 share the core flops from west to
east::

  scan: chain 16 has 887 flops, ...
  scan: chain 17 has 887 flops, ...
  scan: chain 18 has 886 flops, ...
  scan: chain 19 has 257 flops, u_iq_passthrough.stage1_q[40] to u_iq_passthrough.stage2_q[66]

Timing
======

The estimate is at the slow corner with the partitions' slow views,
placement parasitics, 5% derates and the SDC's uncertainty, clocks ideal.
The flow leaves ``scan_en`` free, and there it reached the iq_clk flops as
a crossing from core_clk at -6.5 ns. Only the shift mode times that, so the
placement stage alone sets a false path from ``scan_en`` to iq_clk. The
figures below are in ``func`` (``scan_en`` at 0):

==========================  ========  ========  ========
Point                       WNS ns    TNS ns    Hold ns
==========================  ========  ========  ========
Buffered, not sized         -2.312    -669.0    -0.545
Timing-driven placement     -0.008    -0.008    -0.506
==========================  ========  ========  ========

The target of -0.42 ns is met. The figures in this section were taken
with views of the placed partition and the first grid. With the views of
the routed partition and the grid and tracks of the global-route record,
the placed top has a worst setup slack of +0.234 ns (WNS and TNS 0) and a
hold WNS of -0.474 ns, again on store A's inputs. Before sizing, by module::

  module                                   endpoints failing    worst       TNS
  u_request_arbiter -> u_output_fifo             363     363   -2.312  -528.197
  (ports) -> u_partition_2                         1       1   -2.145    -2.145
  u_regularizer -> u_regularizer                 125     125   -1.735   -88.140
  u_track_store -> u_track_store                  45      45   -0.650   -11.639

and placed::

  u_track_store -> u_track_store                  51       1   -0.008    -0.008
  u_regularizer -> u_regularizer                  26       0    0.015     0.000

The track store paths are the SRAM's read (A_DOUT at 6.76 ns) into its
read register. Before the read registers had their regions under the
stores they were placed toward the regularizer and missed by 0.415 ns.
As in the partition, the SRAM outputs have a zero capacitance limit, so
repair puts a buffer on every one of them. The hold misses are SRAM inputs
and are left to hold repair after the clock tree.

Global routing
==============

The first trial route left 18,882 gcell edges short of tracks, because the
grid's Metal1 to Metal5 vias made bars across the spine. With the grid and
tracks mended it leaves none, with a reserve of 0.15 on every layer. The
trial now runs as a stage of its own (``flow/top_groute.tcl``), and the
record Top global-route overflow gives the figures.

Checks
======

``scripts/check_layout.tcl`` holds the placed top to its floorplan and scan
targets, and all 30 items passed, among them::

  check pass channel_north: 60.00 um between the north partitions, at most 60 um wanted
  check pass block_obstructions: ste_partition open on {} below TopMetal1, 0 columns of TopMetal1 open away from supply pins
  check pass pins_top: 0 of 172 ports off the top edge within 160 um of the channel's axis
  check pass supply_bands_u_track_store.u_store_a.u_macro: VSS! 0.0-191.3 um, VDD! 0.0-38.8 um, VDDARRAY! 45.5-191.3 um from the pin edge, unfed: {}
  check pass scan_chain_19: 257 flops on {iq_clk} from scan_in[19] to scan_out[19], 0 synchronizer first stages, 0 inverting links
  check pass scan_chains: 4 chains hold 2917 of 2917 scan flops

With a copy of the settings that asks for u_partition_1 in R0, the check
fails and exits 1::

  check FAIL block_u_partition_1: MY in the north east, R0 in the north east wanted

The partition's placement was run again after its stitching moved into
``flow/place_procs.tcl``: its DEF and chains came out the same.

Run times
=========

=========  ======
Stage      Time s
=========  ======
views      3
floorplan  1
scan       1
pdn        1
place      3
image      2
check      1
=========  ======

Not checked
===========

No density picture was drawn: OpenROAD's display controls do nothing
without its GUI, so the heat map cannot be switched on from a script. The
clock tree, routing, hold repair, IR drop and the equivalence check of the
top were not run, and the top's sign-off was not tried.

==========================
Top global-route overflow
==========================

The placed top was routed globally and left 18,882 gcell edges short of
tracks, almost all of them vertical, in the middle of the spine. Two faults
of the grid and the tracks caused it, and once they were mended the top
routes globally without overflow. The trial route now has a stage script
of its own, ``flow/top_groute.tcl``, which reads ``5_place.odb`` and
writes ``5_place_congestion.rpt``. It runs in the router like the other
stages, with the same variables (``RESULTS``, ``SETTINGS``, ``SDC``,
``NUM_CORES``), after placement.

The figures below come from the same netlist and the same partition views
(written from the routed partition), with the committed scripts and with
the new ones. The partition's views were written again after that, and
with the latest the top still routes without overflow (reserve 0.15), with
a placed worst setup slack of +0.234 ns and a hold WNS of -0.474 ns.

Cause
=====

The spine's Metal5 straps lie on top of its Metal1 rails, and the grid
joined the two layers wherever they overlapped. Each overlap became one via
array from Metal1 to Metal5, 0.44 um wide and as long as the strap, so the
spine held 21 bars on Metal2 to Metal4: 10 across the whole core
(2,859.22 um) and 11 between the stores' keep-outs (1,249.56 um). No
vertical wire on Metal2 or Metal4 can cross a bar, and the spine is 400 um
high with a bar every 19 um, so every vertical wire longer than that had
to climb to TopMetal1. Its usage was 37%, against 8% now, and
the report showed vertical edges with no capacity at all::

  comment: capacity:0 usage:11 congestion:11
  bbox = (1436.4000, 1526.4000) - (1440.0000, 1530.0000) on Layer -

The placer saw the same shortage. Routability-driven placement spread the
spine's cells, its estimate ended with the top 5% of the spine at 1.87 of
the vertical target, and placement took 25 s.

The floorplan also laid two track grids on each of Metal1 to Metal5, the
platform's and the cells' (on Metal2, x pitches of 0.42 and 0.48 um).
``make_tracks`` adds to a layer's tracks, so the router saw a pitch of
0.24 um on those layers. That would put wires of the two grids beside each
other in detailed routing.

On the committed placement (18,584 edges short when routed again, 18,882
in the placement stage), taking the bars out alone left no overflow, and
mending the tracks alone left 12,133 edges:

=================================  ===========
Committed placement, no reserve    Edges short
=================================  ===========
As committed                       18,584
Tracks mended                      12,133
Bars removed                       0
Both                               0
=================================  ===========

Fix
===

* ``flow/top_pdn.tcl``: the Metal1 to Metal5 connection takes at most
  4 cuts (``rail_strap_cuts``), so each overlap gets one stack of 1.52 um.
  The grid still passes its channel repair (PDN-0179), and the rails are
  fed through the 1,068 Metal1 to TopMetal1 stacks of each net as before.
* ``flow/top_floorplan.tcl``: the platform's grids on Metal1 to Metal5 are
  destroyed before the cells' grid (0.48 um in x, 0.42 um in y) is laid.
* Soft blockages under both channel mouths, 120 um wide about the axis and
  5 rows (18.90 um) deep, where the 172 north ports and the 42 scan ports
  fan out of the channels. They hold 16 cells (buffers and a tie cell), against
  126 in the committed placement.
* ``flow/top_groute.tcl`` routes with a reserve of 0.15 on every layer
  (``route_adjustments``). It is set in this stage only, so that the placer
  does not inflate the cells by it.
* ``scripts/check_layout.tcl`` checks that no supply shape on Metal2 or
  Metal4 runs more than 10 um along the spine, and that each layer up to
  Metal5 has one track pattern a direction. The committed floorplan fails
  both (84 shapes, five layers).

The die, the spine (400.68 um), the channels (60 um), the partitions, the
stores and the pins are unchanged. Widening the spine was not needed.

Results
=======

Placed timing is at the slow corner with placement parasitics and ideal
clocks, in ``func``. The hold misses are the store A inputs (``A_DIN``),
left to hold repair after the clock tree as before.

==================================  ========================  ==============
Figure                              Committed                 Now
==================================  ========================  ==============
Edges short, no reserve             22,453                    0
Edges short, reserve 0.15           24,824                    0
Metal2 / Metal4 / TopMetal1, none   9,600 / 10,487 / 2,361    0 / 0 / 0
Wire length, reserve 0.15           2,470 mm                  2,229 mm
Placed setup WNS, TNS               0.000, 0.000 ns           0.000, 0.000 ns
Worst setup slack, placed           +0.184 ns                 +0.244 ns
Hold WNS, before repair             -0.089 ns                 -0.291 ns
Worst setup slack, global routes    +0.04 ns                  +0.41 ns
Placement run time                  24 s                      3 s
Global route run time               6 s                       0.4 s
==================================  ========================  ==============

Final report of the route, reserve 0.15::

  Metal2          287221         40954           14.26%             0 /  0 /  0
  Metal3          340790         90545           26.57%             0 /  0 /  0
  Metal4          286273         49472           17.28%             0 /  0 /  0
  Metal5          369657         69122           18.70%             0 /  0 /  0
  TopMetal1          27540          2301            8.36%             0 /  0 /  0
  Total          1311481        252394           19.24%             0 /  0 /  0

Reserve
-------

The north channel is the limit. Its 60 um carry the 172 north ports on
about 276 vertical tracks, so a large reserve overflows its mouth:

=============================================  ===========
Reserve on the placed top                      Edges short
=============================================  ===========
none                                           0
0.15 on every layer                            0
0.2 on every layer                             0
0.65 Metal2, 0.5 Metal3, 0.15 above            4,647
=============================================  ===========

With 0.2 one edge at the north mouth overflowed in an earlier run on the
partition's previous views, so 0.15 was kept. The reserve of the partition
(0.65 on Metal2) leaves 4,647 edges over the reserved capacity, though none
over the tracks themselves. Detailed routing of the top should use 0.15.

The straps take little of the spine. TopMetal1 carries 2.2 um straps at
37.8 um (VDD and VSS), about 12% of its tracks, and Metal5 two 2.2 um
straps in every 37.8 um, about 14%.

Not checked
===========

Detailed routing was not run. All 183 signal pins of the partition lie on
the 0.48 um grid of the top's tracks, but the partition's own floorplan
lays the same two track grids on each layer as the top's did. The store keep-outs (20 um) and the top pins'
spread (150 um of the 160 um allowed) were left as they were, since no
overflow remained near them. No density picture was drawn.

=====================
Closing at 8.0 ns
=====================

The 125 MHz grade took release 1.2's sources with the gated count merged
and the core period cut from 8.474 to 8.0 ns. Each build below ran both
levels from synthesis to the change stage (about a minute a level) and was
judged by the sign-off's ``slack`` check and our flat timing check. The
figures are setup and hold slack in ns, hold at the fast corner.

First build
===========

The partition closed at once (+0.720 / +0.079 at sign-off). The top's
global route overflowed on 6 gcell edges beside the south channel, and its
placement missed setup on the track stores' reads::

  placed: setup WNS -0.134 ns, TNS -0.292 ns, worst setup slack -0.134 ns
   6.761  6.761 ^ u_track_store.u_store_b.u_macro/A_DOUT[57]
   0.363  7.124 ^ max_cap3904/X (sg13g2_buf_1)        0.059 pF
   0.246  7.369 ^ rebuffer2896/X (sg13g2_buf_1)
   0.181  7.550 ^ _18435_/X (sg13g2_a21o_2)
  -0.134   slack (VIOLATED)

The read register's region spans the macro's width, but the placer had put
register 57 and its enable gate 350 um west of its pin, toward the
regularizer that reads it, and the macro drove that wire through a buffer.

Read registers under their pins
===============================

The floorplan now traces each read register's D pin back to the macro
through at most four gates (synthesis had put an inverter pair in some of
these paths), puts the gates under the pin in the region's top row and the
register in one of the two rows below, and holds them FIRM through global
placement. The first try changed nothing: the scan stage makes each flop
anew as its scan twin and had dropped the floorplan's place, so register 44
still ended 385 um from its gate (0.015 ns at sign-off). With the scan stage
keeping place, orientation and status, the placed slack went from -0.140 to
+0.237 ns and the global route to 0 overflow.

Stale partition views
=====================

One top build read partition views made from the placed partition, not
the routed one: a change to the scan stage, which both levels share,
changed the partition's placement key inside the top's make, which then
placed the partition again and wrote its views from ``5_place.odb``. Those
views gave ``core_clk`` a pin capacitance of 2.89 pF where the routed
view gives 0.036 pF, and the flat check read the frame-start crossing at
+0.024 ns against the top's +0.069. Both levels were built again in turn;
the figures below all come from routed views.

Pins, scan_en and hold margins
==============================

Three changes went in together:

* Both floorplans place every signal pin as release 1.x's abstract, since
  the pin placer had moved 131 of the partition's 185 pins.
* With the top's pins fixed, its global route overflowed again (3 edges at
  x 1,540 to 1,620 um, the spine's bottom rows by the south channel). The
  worst path of the flow was ``scan_en``, free in the flow and timed at
  8.0 ns, whose repair had strung ten ``buf_16`` cells into the spine, and
  repair stopped there while the regularizer's products stayed at -0.30 ns.
  Placement and repair now give ``scan_en`` five periods of setup.
* The route stage measures the hold lost from global route; the margins went
  from 0.03 to 0.04 ns (partition) and 0.05 to 0.10 ns (top).

The top then routed with 0 overflow and 0 DRC.

Review findings
===============

The review of the plan (design review, rows H1 to H7) showed that no
sign-off mode timed ``scan_en``'s own paths. The shift mode now leaves it
free, which made the crossing check search shift and list the resets'
test-mode bypass, now an entry of its own. Spare cells went in at the same
time (specification, section "Spare cells").

Figures
=======

=====================================  ===============  ===============  ===============
Build                                  Partition        Top              Flat hierarchy
=====================================  ===============  ===============  ===============
Release 1.2 at 8.474 ns                +0.885 / +0.077  +0.464 / +0.036  +0.444 / +0.039
First build at 8.0 ns                  +0.720 / +0.079  +0.244 / +0.066  +0.238 / +0.071
Read registers placed, margins raised  +0.760 / +0.077  +0.050 / +0.108  -0.042 / +0.321
Pins fixed, scan_en exception          +0.741 / +0.057  +0.209 / +0.073  +0.140 / +0.086
Shift times scan_en, spare cells       +0.706 / +0.053  +0.334 / +0.127  +0.326 / +0.101
=====================================  ===============  ===============  ===============

The third row is the top built against the placed partition views
described above, so its top and flat figures mix two partitions. The
first build's top figure (+0.244) passed only because the register under
pin 22 happened to sit close; the placed design missed by 0.134 ns.

Worst paths of the last build, ``func`` at the slow corner:

* Partition: ``u_window.kernel_sample[2]`` into lane 5's product register,
  through the broadcast to 13 lanes, +0.706 ns, and the normalizer's product
  at +0.707 ns.
* Top: the east track store's read into ``read_data_q[26]``, +0.334 ns,
  its gates under the macro's pin. The regularizer's blend products, which
  had set the top at +0.050 ns, no longer stand among the five worst.
* Flat hierarchy: the same track-store read, +0.326 ns with the flow's
  extraction, then a lane accumulator inside a partition at +0.345 ns. The
  worst hold, +0.101 ns in both modes, is a scan data pin inside a
  partition: ``u_normalizer.lag_axial[2]`` into the SCD pin of
  ``u_peak.peak_axial_q[4]`` in partitions 3, 2 and 0 alike. The I/Q bus's
  worst input is +0.160 ns (``iq_in_data[125]`` into ``stage1_q[125]``).
  An earlier version of this record named an I/Q input as the +0.101 ns
  endpoint; the flat timing report of the release build shows otherwise.

Hold lost from global to detailed route at the fast corner, as the route
stage reports it in the release build (run record "Release 2.0"), in ns:

=========  ==========  ======  ======  ======  ======  =============================
Level      Endpoints   50%     99%     99.9%   Worst   Worst within 0.1 ns of margin
=========  ==========  ======  ======  ======  ======  =============================
Partition  12,357      0.005   0.031   0.079   0.194   0.017 (264 endpoints)
Top        6,638       0.005   0.077   0.148   0.182   0.035 (1,741 endpoints)
=========  ==========  ======  ======  ======  ======  =============================

The worst losses fall on endpoints with 0.3 to 0.5 ns of slack at global
route (an SRAM data input, a scan input, ``s_axis_tready``), which keep
over 0.1 ns once routed. The margins of 0.04 and 0.10 ns cover every
endpoint that repair left near its margin. Routed, the flow reads the worst
fast-corner hold at +0.078 ns in the partition and +0.117 ns at the top,
and the sign-off +0.053 and +0.127 ns.

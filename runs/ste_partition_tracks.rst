=====================================
Partition routing tracks and pins
=====================================

The first route of the partition stopped in detailed routing, before its
first iteration::

  [WARNING DRT-0074] No access point for PIN/disp_data[19].
  ...
  [ERROR DRT-0073] No access point for PIN/center_data[19]. 8 pins have none. Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

Cause
=====

The floorplan sources the platform's track file and then makes its own
tracks (0.48 um in x, 0.42 um in y) on Metal1 to Metal5, so each routing
layer held two track patterns. Metal2, for example, had tracks every
0.42 um from the platform and every 0.48 um from the floorplan. The pin
placer used both, and 28 pairs of port pins on the same layer ended 60 nm
apart, which is a short between two ports (``disp_data[17]`` and
``disp_data[19]`` on Metal2 at x = 1,262.88 and 1,262.94 um). The global
router also merged the two patterns into one of 0.24 um, so it counted
about twice the real capacity::

  [INFO GRT-0088] Layer Metal2  Track-Pitch = 0.2400  line-2-Via Pitch: 0.4150

The placement checks passed, since none of them looks for pins that
overlap.

Fix
===

The clock tree stage now removes all track patterns, makes the platform's
again for TopMetal1 and TopMetal2 and the floorplan's alone for Metal1 to
Metal5, and moves each port pin to the nearest free track of its own
layer, at least two tracks from the next pin. 142 of the 183 pins moved,
by 10.6 um at most, and no two pins on one layer are now closer than
0.96 um. The routed views carry the new pin places. The proper place for
this is the floorplan, which should not source the platform's tracks
before making its own.

Before and after
================

=========================  ==================  ==================
Figure                     Doubled tracks      Realigned
=========================  ==================  ==================
Metal2 / Metal3 pitch      0.24 / 0.24 um      0.48 / 0.42 um
Overflowing gcell edges    20                  0
Tightest gcells            134%                73%
Detailed route             stopped, 8 pins     clean, 4 iterations
Setup at global route      0.872 ns            1.159 ns
=========================  ==================  ==================

With the real capacity the global route reports less room than before but
no overflow, because the layer adjustments now apply to real tracks.

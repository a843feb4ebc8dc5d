==============================
Partition outline at 52%
==============================

The first routed partition used 496,436 um^2 of cells on a core of
1,390.08 x 1,096.20 um, 49% utilization against the planned 52%. The
floorplan had allowed 20% over the synthesized and scan-swapped cells
(456,187 um^2) for the clock tree and repair, and the routed design grew
9%. We set the allowance to the measured 9% and ran both levels again from
the floorplan with ``make backend-ste_partition`` and ``make backend-ste_top``.

=======================  ==========================  ==========================
Figure                   Before                      After
=======================  ==========================  ==========================
Partition core           1,390.08 x 1,096.20 um      1,390.08 x 1,028.16 um
Partition utilization    49%                         52.0%
Partition setup, hold    +0.584 ns, +0.064 ns fast   +0.803 ns, +0.069 ns fast
Partition router DRC     0                           0
Top die                  2,919.84 x 2,668.68 um      2,919.84 x 2,532.60 um
Top setup, hold          +0.274 ns, +0.045 ns fast   +0.425 ns, +0.050 ns fast
Top global-route         0 edges short               0 edges short
=======================  ==========================  ==========================

Both levels still pass their layout checks (``make check-ste_partition``,
``make check-ste_top``). The figures are the flow's own, from the detailed
route stage, at the slow corner for setup and the fast corner for hold. The
top's six supply taps moved with the north edge to y = 2,470.24 um (VDD)
and 2,500.24 um (VSS).

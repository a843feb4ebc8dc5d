=====================================
Gated-point count on the routed top
=====================================

The status record of release 1.1 carries the frame's count of records with
gated quality 0 in bits 58:48 (plan in ``eco/gated_count/plan.rst``). We
made the change as an ECO on release 1.0's routed top: ``make eco-gated``
synthesizes the patched RTL with release 1.0's settings, copies the fan-in
cones of the new registers into the routed database, and routes and repairs
the changed nets alone. The figures below come from the run of record
"Release 1.1" (``runs/release_1.1.rst``), on one build made from an empty
``build/``; the stage gave the same figures on the working build before it.

What the stage did
==================

``patch_cells.py`` compared the registers of both syntheses. The patched
one has 121 registers more and none fewer, and 11 ports (``m_axis_tdata``
bits 48 to 58) now read them. Their cones, copied down to ports and to
registers kept under their names, hold 654 cells::

  patch cells: 121 registers, 533 gates, 11 ports, 756 buffers of the synthesis left out

A first try took 25 gates of release 1.0 by their structure instead of
copying them, and cut chain 18 at the first buffer behind its last flop.
The equivalence check then failed on 108 registers, 99 new ones and 9
start registers (eight ``u_regularizer.next_z_q`` bits and one track-store
read register). Two causes could explain it: the layout's repair may have
reshaped gates of release 1.0 under their old names, and that buffer also
fed logic. We removed both at once, without telling them apart: gates are
now always copied, and the chain is cut only at the buffer that drives its
port alone. The check then passed.

The stage log of the change (``build/eco_gated_count/logs/eco.log``)::

  eco: 654 cells and 654 nets added
  eco: new cells placed over x 877-2239 y 1070-1459 um
  eco: 121 clock pins on 66 ungated leaf nets of 646
  eco: 121 flops added to the end of chain 18
  eco: round 1, 947 changed nets, 130 of them start nets with wires
  eco_round_1: worst slack setup -0.181 ns (slow), hold 0.173 ns (slow) 0.038 ns (fast)
  eco: round 2, 948 changed nets, 946 of them start nets with wires
  eco: 1334 fillers displaced
  eco: clock arrival at the 121 new flops 2.352 to 2.515 ns, latest corner
  eco: worst slack setup 0.444 ns (slow), hold 0.173 ns (slow) 0.038 ns (fast)
  eco: misses 0
  eco: drc 0
  eco: antennas 0

The first routing round left one setup miss of 0.181 ns, into the new side
array from ``u_regularizer.product_valid_q``, because the repair before
routing worked on estimated wires. The second round repaired and routed the
changed nets again and closed it.

Where the cells went
====================

.. image:: ../doc/images/eco/gated_count_cells.png

The spine from the west track store to the east one, with the change's 776
cells highlighted. Most sit at the east end, beside the output FIFO and the
output register, with the counter beside the regularizer in the middle.
No start cell moved, and 1,334 fillers made room.

Clock and scan
==============

Three new sinks a leaf first stretched the slow corner's clock spread from
0.361 ns to 0.439 ns, and 0.602 ns when the output register's own leaves
took its new flops. At two a leaf, nearest first, the 121 flops sit on 66
ungated leaves and the spread is 0.454 ns, with the new flops' arrival
(2.352 to 2.515 ns) inside it.

Chain 18 grew from 886 to 1,007 flops. ``make eco-gated-scan-shift``
shifted all 20 chains clean in 1,302 cycles, so the partition chains of
1,046 flops still set the shift time.

The frozen check
================

===============  ======  ==============================================
Figure           Value   Bound in the change's configuration
===============  ======  ==============================================
cells_added      776     818: 654 copied and one repair buffer in four
cells_removed    0       0 (the check leaves fillers out)
cells_resized    0       0
cells_moved      0       0
nets_rerouted    1,511   2,236: twice the change's nets
===============  ======  ==============================================

The 776 cells are the 654 copied and 122 repair buffers. Of the 1,511
rerouted nets, 948 are the change's own and the rest are neighbours whose
wires the router moved.

Before and after
================

==================================  ==============  ==============
Figure                              Release 1.0     Release 1.1
==================================  ==============  ==============
Setup, top sign-off (slow)          +0.463 ns       +0.464 ns
Hold, top sign-off (fast)           +0.035 ns       +0.036 ns
Setup, flat hierarchy (slow)        +0.456 ns       +0.444 ns
Hold, flat hierarchy (fast)         +0.039 ns       +0.039 ns
I/Q input hold, flat (fast)         +0.039 ns       +0.039 ns
Cells of the top, placed            18,621          19,397
Top power at sign-off (virus)       246.24 mW       247.01 mW
Virus power, gate level             246.57 mW       247.34 mW
Workload power, gate level          172.67 mW       173.50 mW
IR drop, top sign-off (worst rail)  0.544%          0.546%
IR, summed levels, VDD / VSS        0.571 / 0.680%  0.573 / 0.683%
IR, flat solve at 1.25 x virus      0.961 / 1.272%  0.964 / 1.277%
==================================  ==============  ==============

Release 1.0's flat solve took 1.25 times 246.4 mW, typed into the make
file; both flat solves now take their power from the virus-power run that
they scale (309.2 mW for release 1.1). The I/Q input hold path is the same
in both (``iq_in_data[60]`` into ``u_iq_passthrough.stage1_q[60]``), and
the worst setup path of the flat hierarchy is now the counter's carry
(``u_regularizer.gated_count_q[0]`` to ``gated_count_q[10]``, +0.444 ns),
12 ps ahead of release 1.0's worst, a track store's read register
(+0.456 ns).
IR maps of the changed top, both levels and the flat solve, are in
``doc/images/ir/`` (``gated_*``).

Setup and hold of the top's own sign-off barely move, because the worst
paths of release 1.0 are untouched and the new logic closed with margin.

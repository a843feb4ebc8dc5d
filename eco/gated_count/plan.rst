=====================================
Gated-point count: plan of the change
=====================================

Function
========

The status record gets a field ``gated`` in bits 58:48: the number of the
frame's displacement records whose gated quality ``qe`` is 0, from 0 to
1,024. Bits 61:59 and 63 stay 0. The ports, the displacement record, the
partitions, the regularization loop, and the order and timing of every
transfer stay as they are. The count is cleared at every frame start
(``frame_begin``) and by ``rst_n``.

Structure
=========

A held START lets the next frame begin as soon as the status record is in
the output FIFO, so the next frame's records can queue behind a status
record that has not left yet, and up to eight status records can wait at
once (eight empty frames under back-pressure). The counter has then moved
on to the next frame, so the count travels with its record:

=====================  =========================================  =========
Part                   Logic                                      Flops
=====================  =========================================  =========
Counter                ``gated_count_q`` in the regularizer, +1    11
                       for every record leaving the blend with
                       ``qe`` = 0, cleared at ``frame_begin``
FIFO side array        ``gated_q``, 11 bits beside each of the     88
                       eight entries, written with the entry's
                       write pointer and read with its read
                       pointer
Output register        the skid buffer on m_axis grows from 49     22
                       to 60 bits, the count in bits 59:49
=====================  =========================================  =========

Every entry takes the count that is current when it is written, and only a
status record reads it, so each status record leaves with its own frame's
count. A side queue with pointers of its own would need the same eight
entries and add its pointers, so the FIFO's pointers are shared. The side
array is an array of its own, not a wider entry, so that the 352 entry
flops of release 1.0 keep their names and places.

Cell count
==========

Both syntheses use release 1.0's settings. The patched top synthesizes to
14,470 cells against 13,923. The change's cells are the fan-in cones of the
121 new registers and of the 11 ports that now read them, copied from the
patched synthesis down to ports and to registers that both syntheses keep:
121 flops and 533 gates, 654 cells (151 ``a22oi`` and 167 inverters, most of
them the enable multiplexers of the 110 registers with a load enable, and
the side array's read multiplexer). Synthesis buffers are left out. Repair
of the new nets is allowed one buffer for every four copied cells (164), so
``cells_added`` is at most 818. The change's nets are the outputs of those
818 cells and the start nets that gain or lose a pin (clock leaves, scan
enable, register outputs, the scan chain end, two tie nets), which the
stage counts at about 300. The router may move one neighbour's wire for
each, so ``nets_rerouted`` is at most 2 x (818 + 300) = 2,236.
``cells_moved``, ``cells_removed`` and ``cells_resized`` are 0.

Placement region
================

Each new cell starts at the mean place of the cells that it connects to,
found again over 40 rounds, with a place over a partition or a track store
(with its 20 um halo) moved to that outline's nearest edge. The cells then
go into free sites of the spine beside the output FIFO and the output
register, with every start cell locked. Fillers are taken out for this and
laid again, under their own names where no new cell covers them.

Clock and scan
==============

Each new flop takes the nearest ``core_clk`` leaf net that drives
registers, with at most two new sinks a leaf, so that no leaf grows much
past its present load. Only leaves reached from the clock port through
buffers count, so no new flop sits behind a clock gate: a gated leaf would
miss the counter's clear at the start of an empty frame. The stage reports
the new flops' clock arrival against the tree's spread. The new flops are
scan flops with their enable on the nearest net of the ``scan_en`` tree.
Their reset is the synchronized core reset with its ``test_mode`` bypass,
as in the patched synthesis, whose gate is copied with the rest of the
cone.

The new flops are appended to the end of core chain 18 (886 flops, 1,007
after the change) in a nearest-neighbour walk from its last flop, and the
buffer that drives the chain's port alone takes the last new flop. The 257-flop chain 19 is the I/Q chain
on ``iq_clk``, and a ``core_clk`` flop there would put a clock crossing
into a chain, which the specification does not allow. The partitions'
chains of 1,046 flops stay the longest, so the shift time does not change.

What the frozen check keeps
===========================

The start is release 1.0's routed top as make rebuilds it. The check keeps
the ports, the pins' shapes, their edges and order, the die and core, and
the placement of every start cell. The logic and the netlist change by
design, and the clock tree takes the new flops as sinks, so those kinds are
not kept. The check leaves fillers out.

Timing and checks
=================

The changed nets are repaired for slew, load, fanout, setup and hold
before routing, with every start cell and unchanged start net kept from the
repair, then routed, extracted, and repaired and routed once more where a
miss is left. Any miss left after that stays in the stage's log for the
sign-off to judge. The change has no cell on ``iq_clk``, but the router may
move a neighbouring wire, so the I/Q input hold paths are reported again
from the flat timing of the changed top. The own checks run again on the changed top: scan
shift through all 20 chains, the four-state run, flat timing, virus power on
the changed netlists, the virus figures, and both IR checks at 1.25 times
that power.

==========================================
Unknown-address writes: plan of the change
==========================================

Function
========

A configuration beat whose address is none of the seven registers (0x0000
to 0x0005 and 0x0010) is counted once in the drop count of the status
record. Release 2.0 writes it nowhere and does not count it. Every drop
that release 2.0 counts is still counted once, a beat at a known address is
never counted, a tile packet is handled as before, and the count still
stops at 65,535 and is cleared by ``rst_n``. The change goes into release
2.0's routed top as a metal-only change: its gates are spare cells that
release 2.0 placed, and only metal and via layers change.

Where the count is made
=======================

The parser finds a dropped packet on the beat that shows it bad
(``count_drop``), and the count steps on the next edge. A configuration
beat is loaded into the write register (``write_valid_q``,
``write_address_q``), and the configuration registers decode the address
from that register in the next cycle. The change counts an unknown write
there, from the same decode, one cycle after its beat:

* ``unknown_write = write_valid_q`` and the address is none of the seven.
* The counter steps when ``count_drop``, ``unknown_write`` or the flag
  ``count_pending_q`` is set, and the count is below 65,535.
* ``count_pending_q`` is set on the next edge when ``count_drop`` meets
  ``unknown_write`` or the flag, and the count is below 65,535.

When a drop and an unknown write meet in one cycle, the drop is counted
and the flag keeps the write's count for the first cycle without a drop.
The flag never has to hold two counts. A cycle that counts a drop takes no
register write (the parser's rules make ``count_drop`` and a register write
exclusive), so the cycle after it brings no unknown write. By induction, a
cycle with the flag set follows a cycle that counted a drop, so it has no
unknown write, and it has at most two counts to make: one from a drop and
the flag's. Consecutive unknown writes leave the write register one a
cycle and are counted one a cycle. A first beat that cuts a tile counts
the cut in the cycle before it is taken, so a configuration packet that
cuts a tile and opens with an unknown write counts twice, at least one
cycle apart.

At 65,535 neither the counter nor the flag steps, and ``rst_n`` clears
both, so a reset in mid-packet leaves nothing pending. The patched RTL
(``rtl.patch``) states exactly this, with ``count_pending_q`` as the flag.

The status record takes the count as it stands when the record enters the
output FIFO. Every beat accepted before the frame's START beat is handled
before START, and START's own cycle counts no drop, so their counts are all
in the record. For beats accepted after START, the record that holds their
counts is free (interface, section "Where requests meet").

Netlist
=======

The routed top keeps the address decode of the configuration registers as
nets that hold a write of one address each, or of a group. They are found
by their function: ``taps.py`` evaluates every net of the write register's
fan-out over all 2^17 values of ``write_valid_q`` and ``write_address_q``
and picks the nets below.

=============  ==========================================================
Net            Function
=============  ==========================================================
``_01136_``    not (write, address bits 15:8 and 3:2 zero)
``_01133_``    address bits 7:4 zero
``_05796_``    not (write to 0x0004)
``_11686_``    not (write to 0x0005)
``_11682_``    write, address bit 4 set, bits 7:5 zero
``_01132_``    address bits 15:8 and 3:0 zero
=============  ==========================================================

The count's enable ``_10713_`` (``count_drop`` below 65,535) is a NOR4 of
the saturation net ``net3250`` (all 16 count bits set, through a buffer)
and three terms of ``count_drop``, at x 1,608 um. Its one load, the buffer
``load_slew1773`` beside it, drives the incrementer's carry-in ``net1769``
600 um east to the count's first XOR and AND (``_21967_``, ``_21968_`` at
x 2,208 um), behind which the ripple carry takes about 2.7 ns. The change
moves those two pins to the new enable, so that ``net1769`` feeds only the
change. No other start net loses a pin.

Gates
=====

With ``S`` the saturation net, ``en`` the buffered drop enable
(``net1769``) and ``P`` the flag:

======================  =========  ===========================================
Spare                   Cell       Function
======================  =========  ===========================================
spare_parser_2_4        NAND2      ``start_write_n = not(_11682_ and _01132_)``
spare_parser_2_5        NAND2      ``session_mode_write = not(_05796_ and
                                   _11686_)``
spare_parser_2_0        INV        ``low_write = not _01136_``
spare_parser_2_8        A21OI      ``low_known_n = not((low_write and _01133_)
                                   or session_mode_write)``
spare_parser_2_10       MUX2       ``known_n``: ``start_write_n`` when address
                                   bit 4 is set, else ``low_known_n``
spare_parser_2_1        INV        ``known = not known_n``
spare_parser_2_2        INV        ``write_n = not write_valid_q``
spare_parser_2_6        NOR2       ``unknown_write = not(write_n or known)``
spare_parser_2_12       BUF4       drives ``unknown_write`` 370 um east
spare_output_fifo_1_0   INV        ``drop_count_n = not en``
spare_output_fifo_1_6   NOR2       ``count_idle = not(unknown_write or P)``
spare_output_fifo_1_9   O21AI      ``count_step = not((count_idle or S) and
                                   drop_count_n)``, to ``_21967_`` and
                                   ``_21968_``
spare_output_fifo_1_7   NOR2       ``count_pending_d = not(drop_count_n or
                                   count_idle)``
spare_output_fifo_1_13  DFRBPQ     ``P``, reset by the nearest parser flop's
                                   reset net, on the clock leaf it already has
======================  =========  ===========================================

So ``count_step = en or ((unknown_write or P) and not S)`` and
``count_pending_d = en and (unknown_write or P)``, the RTL's enable and
flag. ``taps.py`` checks the decode over all 2^17 values against the seven
addresses before the stage runs, and the sign-off proves the changed
netlist against the patched RTL and its synthesis.

The decode lies in the parser's east cluster (x 1,757 to 1,797 um,
y 1,296.5 um), 200 um from the register decode that it reads. The count's
end lies in the output FIFO's cluster at x 2,125 to 2,163 um, y 1,156.7 um,
90 um from the carry-in. The parser has no cluster near the incrementer,
and a first stage that took the count's end from the parser's east
cluster, in front of ``load_slew1773``, left the count bits at -0.395 ns of
setup at the slow corner: the drop path had +0.918 ns and gained a 150 um
detour, two gates and a slower buffer input. That is the shortfall that the
output FIFO's cluster makes up. The flop takes the nearest parser flop's
reset net (``net3896``, 100 um away) and keeps its core clock leaf, an
ungated one.

Used: 14 spares, 9 of the parser's 42 (2 NAND2, 1 NOR2, 3 INV, 1 A21OI,
1 MUX2, 1 BUF4) and 5 of the output FIFO's 28 (2 NOR2, 1 INV, 1 O21AI,
1 flop). The spares are dont-touch in release 2.0, and the stage lifts that
on the 14 cells while it wires them.

Nets
====

The stage builds 14 new nets and changes 11 start nets: the six decode
nets, ``write_valid_q``, ``write_address_q[4]``, ``net1769``, ``net3250``
and ``net3896``. The used spares' inputs leave their tie cells, which
changes 7 tie nets. One of them is left with no load; it stays, since a
tie cell without a net drops out of the netlist and the sign-off counts it
as removed. Each changed net loses its wires and is routed again on the flow's signal
layers (Metal2 to TopMetal1). A narrower layer range sends the router after
every net with wires above it (a first trial rerouted 112 nets). The
router moves a few neighbours' wires to make room; the goal allows one for
each changed net.

Goals of the change's sign-off: 0 cells added, removed, moved and resized;
``nets_rerouted`` at most 64 (2 x 32).

Frozen
======

Ports, pins, pin order, outline, placement, base layers (the same cells in
the same places, fillers too) and the clock tree stay as release 2.0 left
them. TopMetal2 and TopVia2, which carry the supply grid, are frozen.
TopMetal1 is not: ``net1769`` has TopMetal1 wires, and rerouting it moves
them. The spare flop already sits on a clock leaf, so the tree is not
touched.

Scan
====

The flag is a spare ``sg13g2_dfrbpq_1``, which has no scan input, so it
stays off the chains and the 20 chains keep their lengths and order. In
shift mode it follows the count's logic and is reset with the rest. A
pattern generator sees the flag as unknown after a shift, so a capture that
needs ``count_step`` low (the count's enable stuck at 1, for example) is no
longer a test of it. The project runs no pattern generation, and the scan
shift check does not depend on the flag.

Timing
======

The new paths at 8.0 ns, at the slow corner for setup and the fast one for
hold:

* the drop path: ``net1769`` through ``drop_count_n`` and ``count_step``
  into the carry chain, two gates and about 180 um more than release 2.0;
* the decode: ``write_address_q`` and ``write_valid_q`` through the decode
  taps, four spare gates, the BUF4 and 370 um, ``count_idle`` and
  ``count_step`` into the carry chain;
* the flag: ``P`` through ``count_idle`` into ``count_pending_d`` (two
  gates, the shortest new path, so the one for hold) and into the carry
  chain;
* ``net3250`` into ``count_step``.

The stage reports the worst setup and hold at the count bits and at the
flag, before and after, with the changed nets extracted, and the sign-off
times every mode and corner. No cell may be added, so a miss would be fixed
by other spares or other taps of the same signals.

Tests
=====

* ``bench.patch``: the model counts unknown writes, the bench takes a
  status record's expected count between the model's count at the frame's
  START and at the record, and a new run, test=unknown_writes, covers the
  cases that the specification's verification table lists. The run goes on
  the patched RTL and, through the sign-off's gate-level simulation, on the
  changed netlist. It fails on release 2.0's RTL.
* Mutants of the changed top at three draws (default, seed 2, seed 3).
* Every own check on the changed top: scan shift, four-state, flat timing
  in both modes at both corners, virus power and figures, IR on the summed
  levels and the flat solve at 1.25 times the virus power, IR maps, and the
  pin check against release 1.x's abstracts.
* The change's sign-off with the frozen table and the goals above.

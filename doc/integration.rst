=================
Integration notes
=================

Erdre-STE is delivered as one hard macro, ``ste_top``, which holds its four
partitions. This note lists what the chip around it has to provide. Ports,
packets and registers are in the interface specification, and the design in
the specification.

Views
=====

=====================  ==========================================================
View                   Made by
=====================  ==========================================================
GDS                    ``make`` at each level; the top's GDS holds the partitions
LEF                    Abstract of each level, written from its final database
Liberty                One view a corner (slow, typical, fast), each written in a
                       session with only that corner loaded
Netlist                Final netlist of each level
SPEF                   Extracted by the sign-off run, one a corner
SDC                    ``constraints/ste_top_func.sdc`` and
                       ``constraints/ste_top_shift.sdc``
=====================  ==========================================================

Clocks and resets
=================

``core_clk`` (118 MHz) and ``iq_clk`` (100 MHz) are independent. No data
crosses between them, so the chip may start and stop them in any order.
Both resets are asserted asynchronously and must be held for at least four
cycles of their own clock; each domain leaves reset on the second rising
edge after its port rises. In scan shift both clocks run at 25 MHz with
``scan_en`` and ``test_mode`` high.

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

Floorplan and pins
==================

The macro is 2,919.84 x 2,532.60 um. Requests and both streams use the north
edge within 160 um of the centre line, scan the south edge, the I/Q input the
west edge and the I/Q output the east edge. Signals use Metal1 to TopMetal1,
and TopMetal2 carries the supply. Supply enters at six TopMetal2 taps a rail,
three on the north edge and three on the south; the chip grid must reach
each of them. The tap coordinates are in the top's sign-off configuration.

IR-drop budget
==============

The static drop is 2% a rail over the whole macro at 1.25 times the power of
the virus run, of which 1.1% is the top's and 0.5% each partition's. The
chip grid above the taps is outside this budget.

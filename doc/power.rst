=====================
Power recovery plan
=====================

Release 3.0 takes the sustained workload's power at 8.0 ns from 184.85 mW
to at most 166.3 mW, measured as before (``make virus-power``: the bench's
``test=workload`` at gate level on the final netlists with their parasitics,
typical corner). The outline, pins, throughput, scan and function stay as
in release 2.0. Every change below answers a line of the run record
"Where the power goes" (``runs/power_release_2.0.rst``), which measured
release 2.0's layout with ``make power-baseline``.

Where the power goes
====================

Of release 2.0's 184.85 mW, the registers' clock pins draw 65.2 mW, the
registers' data 32.4 mW, the clock buffers and gates 41.9 mW, the rest of the
logic 34.9 mW and the SRAMs 10.4 mW. Most of the clock-pin power is spent on
registers that hold. The record's register table counts, for each register
of the RTL, the share of cycles in which its clock runs and the share in
which its busiest bit changes. About 7,700 register bits (partition rows
count the four partitions) take a new value in under a quarter of the cycles
in which they are clocked, and their clocks draw 31.9 mW in those idle
cycles. Almost all of them hold through a feedback multiplexer on a
free-running clock. The rest sit behind the coarse gates of the normalizer
and the sample window, which are open in 96% of the cycles.

The lanes and the running-sum unit are the exception: their products, sums
and squares change in about half the cycles on a clock that runs in 96%
of them, so a gate there would save little.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 18 36 12 34

   * - Unit
     - Change
     - Expected saving (mW)
     - Cost
   * - Normalizer
     - Gates for the division, variance, covariance, mantissa, exponent and
       index registers (1,624 bits), one for each set of registers with the
       same load condition: each divider's operands, its iteration
       registers, the numerator, the denominator, the covariance and the
       variances
     - 6.7
     - About ten gates. The enables are stage valid flags and divider
       selects, a gate or two from a flop.
   * - Tile loader
     - Gates on the request word, entry, center, half, cursor and sequence
       registers (1,120 bits), which load once a point or once a tile, one
       gate an element where elements are written one at a time
     - 6.3
     - The request word's enable reads ``treq_ready``, a port with a 5.0 ns
       budget. The other enables come from the loader's state flops.
   * - Sample window
     - A gate for each of the six words of the staging register (736 bits),
       enabled by its read and word select, and one for the kernel word
       (128 bits, loaded every fourth cycle)
     - 3.7
     - The enables come from flops (``read_q2``, ``read_word_q2``).
   * - Skid buffers
     - Gates on the main and skid data registers of every two-entry skid
       buffer (partition: tiles and centers, 640 bits; top: parser input,
       arbiter inputs and output, the top's output, 576 bits)
     - 3.3 partition, 2.1 top
     - The enables read the valid and ready inputs of the level: 2.75 ns
       are left after the partition's 5.0 ns port budget and the setup
       uncertainty, 3.55 ns after the top's 4.2 ns on ``s_axis``.
   * - Control and peak finder
     - Gates on the control's point and offset registers where 16 bits or
       more share a condition, and on the peak finder's displacement word
       and its four neighbours, one gate a neighbour
     - 1.7 and 1.3
     - None beyond a gate each.
   * - SRAM read registers
     - A gate on each wrapper's read data register, enabled by its read flag
       (kernel strip, running sums, correlation map, track stores)
     - 2.0
     - The read register keeps its place beside the macro.
   * - Regularizer, parser, output FIFO
     - Gates on the regularizer's captured results and neighbour,
       next-center and product registers (692 bits), one a context; the
       parser's entry and tile words (554 bits) and its write and count
       registers; the FIFO's entries (440 bits), one gate an entry
     - 3.7, 3.0, 2.4
     - The FIFO's entry enables are its write and pointer.

The gates are the kit's latch-based cell behind ``ste_clock_gate``, with
the test enable on ``scan_en``, as the existing gates are. The gated
registers lose their hold arm in the RTL: they load on every gated edge, so
the feedback multiplexer goes and a wrong enable changes what the ports
see. A gate covers only registers that load under one condition, and a
register written one element at a time gets a gate an element. Where a
register's own condition implies the coarse gate's enable, the gate takes
the own condition alone, since a redundant term would leave a mutant that
no test can kill. About 200 gates add some 0.8 mW and take out several
thousand multiplexers, so the logic area falls. The expected saving adds
the idle clock-pin power of the gated registers to the share of the tree's
leaf buffers that they drive (about 0.8 uW a register). Counted once a
register, with the load share of each gate's enable, it is about 36 mW,
which puts the workload near 150 mW, 16 mW below the target. The
arbiter's sent word loads every cycle and keeps its clock.

The clock tree is built from the tree's power report. A leaf net of the
partition's tree carries 3 to 4 registers on average, although the kit's
fanout limit allows 8, because the sink clusters were limited to 50 um.
Each gate is placed by the placer next to its registers, so it drives the
root of its own subtree. A gate with 8 registers or fewer needs no buffer
below it. With clusters of up to 100 um, release 2.0's placed partition got
a tree of 923 buffers instead of 1,638, 0.21 ns of skew instead of 0.28 and
0.28 ns more setup slack after the tree, and the lane array's leaf buffers
stayed spread along the lanes (at most 5 in a 50 um square, where the
specification's hot-spot plan wants them spread). The change is kept only
if the routed tree's power falls, skew and hold hold, and the IR maps show
no new hot spot.

Changes not made
================

SRAM enables
   Every macro's enable is the OR of its read and write requests, and the
   record shows its enable duty equal to the sum of its read and write
   duties. No cycle enables a macro without an access, so there is nothing
   to hold low. Whether every requested read is consumed was not measured.

Lane products
   Products are isolated today only by the lanes' coarse gate, which is open
   in 96% of the cycles. The remaining 4% is worth under 1 mW of the lane
   array's 28.5 mW, and an isolation AND would sit on the lanes' slowest
   path.

I/Q pass-through
   Its 256 registers load every ``iq_clk`` cycle.

Timing, scan and verification
=============================

A gate's enable is timed at 8.0 ns as a clock-gating setup check at the
latch of the gate, which receives its clock one or two buffers ahead of its
registers and has a setup of 0.09 to 0.31 ns at the slow corner. The
enables are flops or a few gates from flops, except those that read a port:
the skid buffers' valid and ready inputs and the loader's ``treq_ready``,
which keep 2.75 ns in the partition and 3.55 ns on the top's ``s_axis``. Hold on the gated registers is
repaired with the rest at the fast corner, and the margin held back for the
loss from global to detailed route stays as in release 2.0.

In shift every gate is open, so the chains shift as before, and the scan
shift simulation runs through every chain of the gated netlists. In capture
a gate follows its functional enable, which a pattern generator controls
through the flops that make it. No pattern generator was run, so the
coverage that capture through the new gates gives is not measured.

Function is unchanged at every port. The bench runs on the RTL and on the
netlists of both levels, and the mutant draws run again, since a gated
register with no hold arm makes a mutated enable visible. The virus keeps
every SRAM and the I/Q bus busy and the lanes full, so it stays above the
workload.

Outcome
=======

The changes above, with every gate held open in reset (design review P7),
took the workload to 139.41 mW in the runs of record "Release 3.0": the
registers' clock pins from 65.2 to 32.6 mW and the clock buffers and gates
from 41.9 to 27.7 mW, while the registers' data rose by 1.9 mW. The
largest savings by unit were the partitions' clock trees (10.0 mW for the
four), the tile loader and sample window (9.2 mW) and the normalizer
(6.4 mW). The lanes and the running-sum unit, left as they were, now draw
66 mW, about half of the workload, and are where a further recovery would
have to start.

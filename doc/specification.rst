=====================================
Erdre-STE speckle-tracking engine
=====================================

Erdre-STE follows up to 1,024 myocardial points from one envelope frame of a
cardiac ultrasound scan to the next. For each point it takes an 8x8 kernel of
the previous frame at the point's grid position, correlates it with every
position of a 25x9-lag search window in the current frame, refines the best
normalized correlation to a sub-sample displacement by parabolic
interpolation, and blends the result with the point's axial predecessor and
its value from the previous frame. The displacements go to the strain block
as a 64-bit AXI4-Stream.

The engine runs on ``core_clk`` at 125 MHz in IHP SG13G2. Four identical
hardened partitions (``ste_partition``, instances ``u_partition_0`` to
``u_partition_3``) do the correlation, each for its own lateral columns. The
top level (``ste_top``) parses the input stream, arbitrates the tile
requests, regularizes the results, keeps the two track stores and streams the
output. A 128-bit I/Q bus of the receive beamformer passes through the top on
its own clock, ``iq_clk``.

Ports, packet formats, registers and reset behaviour are in the document
"Erdre-STE interface". The faults found in the plan and their tests are in
the "Design review".


Processing
==========

Grid and points
---------------

The host configures a grid of ``C`` columns and ``R`` rows (1 to 32 each),
with an origin ``(z0, x0)`` and an axial and a lateral spacing ``(sz, sx)``.
Point ``(c, r)`` has the index ``p = 32c + r`` and the grid position

::

   z(r) = z0 + r * sz        (axial, 12-bit two's complement, wraps)
   x(c) = x0 + c * sx        (lateral, 10-bit two's complement, wraps)

The host keeps every tile of the grid within these ranges. Partition ``k``
owns the columns with ``c mod 4 = k``, so at most 8 columns and 256 points.

A frame pair is processed when the host writes the START register. The
kernels come from the previous envelope frame and the search tiles from the
current one. The engine does not know the frame size. Tile coordinates are
signed, and the tile source repeats the nearest edge sample for any sample
outside the frame, so a tile near an edge is always complete.

Tiles
-----

The kernel of point ``(c, r)`` is the 8x8 block ``K[u][v]`` of the previous
frame whose first sample is at ``(z(r), x(c))``, with ``u`` axial and ``v``
lateral.

The search tile is the 32 axial by 16 lateral block ``S[a][b]`` of the current
frame whose first sample is at ``(z(r) + oz - 12, x(c) + ox - 4)``, where
``(oz, ox)`` is the integer center offset that the top sends for the point.
Lag ``(i, j)`` with ``i`` in -12..12 and ``j`` in -4..4 compares the kernel
with the block ``S[i+12+u][j+4+v]``. The lag index is
``L = 25 (j + 4) + (i + 12)``, from 0 to 224.

Samples are 8-bit unsigned.

Correlation
-----------

All arithmetic below is exact integer arithmetic. The reference model and the
RTL follow it bit for bit.

For each lag::

   P  = sum K[u][v] * S[i+12+u][j+4+v]       (< 2^22, lane sum)
   Ss = sum S[i+12+u][j+4+v]                 (< 2^14)
   Qs = sum S[i+12+u][j+4+v]^2               (< 2^22)
   Sk = sum K[u][v],  Qk = sum K[u][v]^2     (once a point)

   cov = 64 P - Sk Ss                        (signed, |cov| < 2^28)
   vk  = 64 Qk - Sk^2                        (>= 0, < 2^28)
   vs  = 64 Qs - Ss^2                        (>= 0, < 2^28)

The correlation map holds the signed squared NCC ``cov |cov| / (vk vs)`` as a
16-bit Q2.14 value ``r2``, so 1.0 is 16,384 and an exact match does not wrap.
It keeps the order of the NCC without a square root. It is computed with
16-bit mantissas:

1. If ``vk = 0``, ``vs = 0`` or ``cov = 0``, then ``r2 = 0``. This covers a
   flat kernel and a flat window.
2. ``norm16(x)``: with ``e = max(0, bitlen(x) - 16)``, the pair
   ``(x >> e, e)``. Take ``(ma, ea) = norm16(|cov|)``, ``(mk, ek) =
   norm16(vk)`` and ``(ms, es) = norm16(vs)``.
3. ``n = ma * ma`` and ``d = mk * ms``, both below 2^32 and above 0.
4. ``top16(x)`` shifts ``x`` left or right until its leading one is bit 15 and
   returns the 16-bit mantissa and the exponent, so that ``x`` is about
   ``m * 2^f`` (exactly, when it shifts left). Take ``(mn, fn) = top16(n)``
   and ``(md, fd) = top16(d)``.
5. ``E = fn - fd + 2 ea - ek - es`` and ``X = floor(mn * 2^15 / md)``, which
   lies in [2^14, 2^16).
6. ``R = 16384`` if ``E >= 2``, otherwise ``R = min(16384, X >> (1 - E))``
   (a shift of 17 or more gives 0).
7. ``r2 = R`` if ``cov > 0``, else ``-R``.

Step 6 is ``floor((mn / md) 2^(14 + E))``, the Q2.14 ratio of the mantissas,
saturated at 1.0.

Peak and interpolation
----------------------

The peak is the lag with the greatest ``r2``. Lags are compared in increasing
``L``, and only a strictly greater value replaces the peak, so on a tie the
lowest ``L`` wins. Let the peak be ``(ip, jp)`` with value ``rp``.

In the axial direction, a peak at ``ip = -12`` or ``ip = 12`` lies on the
border and gives ``fz = 0`` with the axis marked bad. Otherwise, with the
neighbours ``rm = r2(ip-1, jp)`` and ``rq = r2(ip+1, jp)``::

   c = 2 rp - rm - rq
   c <= 0:  fz = 0, axis bad
   c > 0:   fz = sign(rq - rm) * floor(32 |rq - rm| / c)

This is 64 times the vertex ``(rq - rm) / 2c`` of the parabola through the
three values, truncated toward zero. For example ``rm = -0.69``,
``rp = 0.91`` and ``rq = 0.51`` (a peak 0.3 samples above ``ip``) give
``c = 2.0`` and ``fz = +19``. Because ``rp`` is the maximum,
``|rq - rm| <= c`` and ``fz`` lies in -32..32, that is within half a sample
in units of 1/64. The lateral direction
is the same with ``jp = -4`` or ``4`` as the border and ``r2(ip, jp-1)``,
``r2(ip, jp+1)`` as neighbours, giving ``fx``.

The quality is ``min(rp >> 4, 1023)`` when ``rp > 0``, both axes are good and
``vk > 0``, and 0 otherwise. A result with quality 0 carries no weight in the
blend.

The raw displacement, signed with 6 fraction bits, is::

   dz = clamp(64 (oz + ip) + fz, -2048, 2047)     (12 bits)
   dx = clamp(64 (ox + jp) + fx, -512, 511)       (10 bits)

Regularization
--------------

The regularizer in the top blends each raw result with two neighbours: the
regularized displacement of the axial predecessor ``(c, r-1)`` from this
frame, which exists for ``r > 0``, and the point's own value from the
previous frame, which exists while the previous-valid flag is set. Each axis
is blended alone::

   qe = q if q >= QUALITY.minimum else 0
   nb = (a + p) >>> 1   with both neighbours
        a  or  p        with one
        0               with none
   d  = (qe * raw + (1024 - qe) * nb + 512) >>> 10    with a neighbour
   d  = raw if qe > 0, else 0                          with none

``>>>`` is an arithmetic shift (floor). The output record and the track store
get ``d`` for both axes and ``qe`` as the quality. Without a neighbour the
raw value is taken as it is, so that the first row of the first frame is not
pulled toward zero.

Prediction and search center
----------------------------

The prediction of point ``(c, r)`` is the neighbour estimate ``nb`` of the
blend above, formed from the same two neighbours: the point's previous-frame
value ``prev(c, r)`` while previous-valid is set, and the regularized
predecessor ``d(c, r-1)`` for ``r > 0``. Each axis gives the integer center
offset::

   oz = (nbz + 32) >>> 6     (-32..32)
   ox = (nbx + 32) >>> 6     (-8..8)

So the first point of a column in the first frame is searched about its grid
position, and every later point about its predecessor or its track. The top sends the center of ``(c, r+1)`` as soon as
``(c, r)`` is regularized, the center of ``(c+8, 0)`` after the last row of
column ``c``, and at frame start the centers of columns 0 to 7, row 0.

Track stores
------------

Two stores of 512 words of 64 bits hold one frame of results each, two points
a word: point ``p`` is in word ``p >> 1``, the low half (bits 31:0) for even
``p``. A half holds dz (12 bits), dx (10 bits) and the quality (10 bits) as
``{dz, dx, quality}``. One store is current (written by the regularizer) and
the other previous (read for the prediction and the blend). They swap at the
end of every frame, once the last result is written.

The previous-valid flag is cleared by ``rst_n`` and at any frame start whose
GRID, ORIGIN or SPACING differs from the previous frame's, and is set at
every swap. While it is clear the prediction and the previous-frame weight
are 0, so a word that was never written is never used.

Frames
------

A frame starts when START is written and the engine is idle; a START written
during a frame is held and starts the next frame as soon as this one ends.
At the start the shadow registers become active, every partition gets its
configuration, and the top sends the first centers. Frames are numbered from
0 after ``rst_n``, and every request carries the low two bits of the frame
number, so the source can tell the frames apart even when a held START lets
a frame begin before the previous one's records have left. When every point
has been regularized and written, the top puts a status record behind the
frame's last displacement record, with ``m_axis_tlast``. The frame ends once
the status record is in the output FIFO: only then do the stores swap and a
held START begin the next frame, so no record of the next frame can overtake
the status record.

The status record also tells the strain block how much of the frame it can
trust. Its field ``gated`` counts the frame's displacement records whose
gated quality ``qe`` is 0, from 0 to 1,024 (0 in an empty frame). The count
is cleared at every frame start and by ``rst_n``, so a frame cut by a reset
is never counted into the next one. A held START lets the next frame begin
while this frame's status record still waits in the output FIFO, so each
FIFO entry keeps the count that was current when it was written, beside its
record, and the status record leaves with its own frame's count. Two empty
frames in a row under back-pressure therefore each report 0.

A grid with no point (``C = 0`` or ``R = 0``) gives an empty frame: the
partitions own no point, and only the status record is sent. Values of GRID
above 32 act as 32, and the previous-valid rule compares these effective
values.

Records of one column leave in row order. The order between columns, and
between partitions, is free.

Drop count
----------

The parser keeps the drop count of the status record. A packet is dropped
on the beat that shows it bad, and the count steps on the next edge, as
before. A configuration beat writes its address and data into the
parser's write register, and the address is decoded from that register in
the next cycle, as the write goes to the registers. A write to none of the
seven addresses steps the count there, one cycle later than a drop would.

Both kinds can meet in one cycle: an unknown write leaves the write
register while the next beat is found bad. The counter steps by one, so
the drop is counted and a flag, ``count_pending_q``, keeps the write's
count. The flag steps the count in the first cycle without a drop, and it
stays set while drops keep coming. It never needs to hold two
counts, because a cycle that counts a drop takes no register write, so the
cycle after it brings no unknown write. Writes to unknown addresses in
consecutive beats come out of the write register one a cycle, so they are
counted one a cycle as well. The flag is cleared by ``rst_n`` with the
count, and it never steps a count that has reached 65,535. The interface
gives the host's view (section "Parser rules").

Release 2.1 made this logic as a metal-only change on the routed top of
release 2.0, from spare cells, with the flag on a spare flop outside the
scan chains. From release 3.0 it is part of the RTL and laid out with the
rest, so the flag is a scan flop like any other.


Partition schedule
==================

Columns and slots
-----------------

Partition ``k`` numbers its columns ``c = k + 4j`` for ``j = 0, 1, ...``
while ``c < C``. Slot A takes the even ``j`` and slot B the odd ``j``. The
columns are processed in pairs ``(2q, 2q+1)``, row by row, strictly in the
order A0, B0, A1, B1, and so on. The center of A(r+1) depends on the
regularized A(r), which returns within 10 cycles, so while B(r) correlates,
the loader fetches the search tile of A(r+1) into the free half of the search
tile and the dependence costs nothing. A column without a partner (an odd
column count) runs alone and waits for the round trip at every point.

Passes
------

The lane array has ``LANES`` lanes, one lag each. A pass takes 64 cycles, one
kernel sample a cycle, with the lateral kernel index ``v`` outer and the axial
``u`` inner. Each lateral lag ``j`` takes ``ceil(25 / LANES)`` passes. In part
``h`` of lag ``j``, lane ``n`` works the axial lag
``i = -12 + h LANES + n`` if that is at most 12 and idles otherwise. The
sample window holds one column segment of ``LANES + 7`` samples of the search
tile and shifts it by one sample a cycle, so lane ``n`` always reads tap
``n``. A segment that would run past axial sample 31 (part ``h = 1``) is cut
there: only the column's own words are read, and the missing taps feed only
idle lanes, so port B never touches the other half. The kernel sample is broadcast to every lane. At a pass change each
lane hands its sum to a holding register and starts the next lag at once, so
a pass change costs no cycle.

The running-sum unit accumulates the window sum and sum of squares of each
lane's lag from the same taps, beside the lane, and the kernel sums during
the first pass of a point. Each pass's sums are written to the running-sum
SRAM, where the normalizer reads them. The
normalizer takes one lag at least every 4 cycles, so the lags of a pass are
normalized during the next pass and written to the correlation map. The peak
finder tracks the maximum as the map fills, reads the four neighbours once
the point's last lag is written, and interpolates both axes with one shared
iterative divider while the next point runs.

Lanes and throughput
--------------------

With 2 passes a lateral lag the schedule needs at least 13 lanes
(``25 <= 2 LANES``). Twelve lanes reach the target only with passes that
straddle two lateral lags (19 passes, 1,216 cycles). Such a pass needs two
column segments at once, and so a second sample window with its own port-B
reads and a tap select in every lane. We build 13 or 14 lanes instead, which
both take 18 uniform passes:

===========================  ==================
Passes a point               18
Lane cycles a point          18 x 64 = 1,152
Allowance for point change   198 cycles
Point time target            1,350 cycles
Point time measured          1,152 cycles
Frame, full grid             256 x 1,152 x 8.0 ns = 2.36 ms
Frame rate, full grid        423.9 frames/s
===========================  ==================

The 125 MHz grade asks for at least 420 frames/s on a full grid, which
holds up to 1,162 cycles a point. The 1,350-cycle target of the first
plan no longer binds.

``ste_pkg::LANES`` is 13. The first synthesis gave the partition 24,339
cells and its placement 27,269 instances, so even the smallest lane count
that meets the target lies above the plan's 18,000 cells. We keep 13 lanes,
which is nearer 18,000 than 14, and correct the planned size of the
partition to about 27,000 placed cells (the specification's limit is
36,000). A point starts only at a pass boundary, so a column that runs alone
can lose up to 63 cycles a point on top of its round trip.

The target assumes that the source answers a request within 500 cycles and
then sends a beat whenever the engine is ready. With the four partitions in
step, the search tile of A(r+1) is requested about 90 cycles into B(r) and
has to share the stream with the other partitions' tiles, which leaves about
700 cycles of source latency before the lane array waits.

At frame start the four partitions share the input stream for their first
kernels and search tiles, 4 x (9 + 65) = 296 beats. A partition writes a beat
at most every other cycle, so the fill takes about 600 cycles, under 0.2% of
a full-grid frame. The bench's point time excludes it: ``point_cycles`` is
the mean number of core cycles a point per partition in steady state, counted
from the cycle in which the last partition returns its first result.

Memories and their owners
-------------------------

Every SRAM read is registered beside the macro before any logic, because the
slow-corner access time is 4.9 to 5.4 ns for the 256-word macros and 6.5 ns
for the track stores (6.8 ns with the derate), of the 8.0 ns period.

=================  ===================================  ===========================================
Memory             Macro                                Owners
=================  ===================================  ===========================================
Kernel strip       RM_IHPSG13_1P_256x32_c2_bm_bist      16 kernels of 16 words. The sample window
                                                        reads at fixed cycles, the loader writes in
                                                        the others.
Search tile        RM_IHPSG13_2P_256x32_c2_bm_bist      Two halves of 128 words. Port A: loader,
                                                        free half only. Port B: sample window,
                                                        current half only.
Running sums       RM_IHPSG13_1P_256x48_c2_bm_bist      Ss (16 bits) and Qs (32 bits) of each lag.
                                                        The running-sum unit writes a pass's lags,
                                                        the normalizer reads them; the write wins.
Correlation map    RM_IHPSG13_1P_256x16_c2_bm_bist      r2 of each lag. The normalizer writes; the
                                                        peak finder reads the four neighbours of
                                                        point p before the first write of p+1.
Track stores A, B  RM_IHPSG13_1P_512x64_c2_bm_bist      Current: regularizer writes, one half with
                                                        the bit mask. Previous: prefetch reads.
=================  ===================================  ===========================================

Word layouts: the kernel of ring slot ``s`` holds ``K[4h..4h+3][v]`` at
address ``16s + 2v + h``; search half ``H`` holds ``S[4g..4g+3][b]`` at
``128H + 8b + g``; the sample with the lowest index is in the low byte. The
wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs inactive.
Each wrapper also observes the nets on its macro's inputs for the scan
patterns, through XOR trees into scan flops of its own (section "Test",
"Observe points").

In stress mode every SRAM port that has no access in a cycle reads, so every
port is busy each cycle. The data of such reads, and of a prefetch while
previous-valid is clear, is discarded: it never reaches a register that
logic uses, so an unwritten word does no harm even when it reads as unknown.

Previous-frame values are prefetched: when the top sends the center of a
point it reads the previous values of the next point of the same slot, so no
memory read lies in the regularization loop.


Regularization loop
===================

The loop is counted in ``core_clk`` edges from the edge on which a
partition raises ``disp_valid`` with a new result to the edge on which
``center_valid`` of the next point of that slot rises at its pins.

Back-pressure from the strain block must never hold a result inside the
loop. Every search-tile request therefore reserves an entry of the 8-entry
output FIFO before it passes the arbiter, counting occupied and reserved
entries together, and a search tile that ends with ``tile_error`` gives its
entry back before the partition asks again. Each slot of each partition has
at most one point between its search request and its result, so eight
entries cover every point in flight. While the stream is blocked, the FIFO
fills and the partitions wait for search tiles, before any work starts on a
point, and a result that appears always finds its entry.

The top grants ``disp_ready`` round robin, as a registered one-cycle grant
decided from the ``disp_valid`` pins, to one partition a cycle:

==============================  ======
Stage                           Edges
==============================  ======
Grant register                  1
Handshake and capture register  1
Blend products                  1
Sum and rounding                1
Center offset                   1
Center output register          1
Round-robin wait, worst case    3
Total                           6 to 9
==============================  ======

The requirement allows 10. An assertion in ``ste_top`` checks every center
that follows a result, in every bench run, including runs with
``m_axis_tready`` held low.


Clocks, resets and modes
========================

=========  ==========  ==================  =========  ================================
Clock      Port        func                shift      Uncertainty setup / hold
=========  ==========  ==================  =========  ================================
core_clk   core_clk    8.0 ns (125 MHz)    40 ns      250 / 50 ps
iq_clk     iq_clk      10.0 ns (100 MHz)   40 ns      300 / 50 ps
=========  ==========  ==================  =========  ================================

``iq_clk`` is asynchronous to ``core_clk``. No data crosses between them, so
the reset synchronizers are the only crossings. Timing is signed off at the
slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for
hold, with 5% OCV on cells and nets.

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). In shift the tester drives both clocks
at 25 MHz.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each partition synchronizes its
own ``rst_n``. In ``test_mode`` the synchronizers are bypassed by the reset
ports, so a domain leaves reset as soon as its port rises and its readies
rise on the next clock edge. The release is then asynchronous, and the
tester must raise a reset port away from that clock's rising edge, as for
any asynchronous input of a scan test. ``test_mode`` may change only while
both resets are asserted. The minimum lengths and the behaviour of each
reset alone are given in the interface specification.

Clock gating
------------

A register that loads in few of its cycles sits behind a clock gate of its
own, whose enable is exactly the condition under which it loads, so it has
no hold multiplexer. A register written one element at a time has a gate an
element (the staging words of the sample window, the FIFO's entries, the
regularizer's contexts), and registers share a gate only when they load
under the same condition. Every gate takes the ungated clock, so the tree
has one level of gates, and every gate is held open while its domain's
synchronized reset is asserted, so that its registers also take their reset
values on clock edges. The gates take the synchronized reset before the
memory self-test's hold (``gate_rst_n`` of each unit), so they stay shut
while the test holds the functional logic in reset. The lanes and the running-sum unit keep the coarse
gates that stop them between points, since their registers change in about
half the cycles. A partition has 121 gates and the top 79, with those of the SRAMs'
observe points (section "Observe points"). Which registers
are gated, and why, is in the document "Power recovery plan".

Most enables come from flops through a few gates. Those of the skid
buffers read the valid input of the level (``tile_valid``,
``center_valid``, ``s_axis_tvalid``) or the ready of the output
(``m_axis_tready``, ``req_ready``), and are timed as clock-gating checks
against the same port budgets as the data.


Timing at 8.0 ns
================

This is the 125 MHz grade of the block. Release 1.x ran ``core_clk`` at
8.474 ns (118 MHz). The grade keeps its function, its point time of 1,152
cycles, its outline and every pin, and moves only the clock period, so the
plan is about where the 0.474 ns come from at each level.

With 0.25 ns of setup uncertainty a register-to-register path has 7.75 ns.
The port budgets stay in ns, so the inside of each port loses the whole
0.474 ns:

=====================  =========  ==============  ==============
Port                   Outside    Inside, 8.474   Inside, 8.0
=====================  =========  ==============  ==============
``s_axis_*`` in        4.2 ns     4.02 ns         3.55 ns
``req_*`` out          3.8 ns     4.42 ns         3.95 ns
``m_axis_*`` out       3.4 ns     4.82 ns         4.35 ns
Partition ports        5.0 ns     3.22 ns         2.75 ns
=====================  =========  ==============  ==============

Every top port and every partition port has a buffer and one flop behind
it, which needs about 0.8 ns at the slow corner, so these budgets keep over
1.9 ns. The I/Q bus keeps ``iq_clk`` at 10 ns and scan shift stays at
25 MHz.

Release 1.2 closed with setup slack of +0.885 ns in the partition, +0.464
ns at the top and +0.444 ns in the flat hierarchy. Taking 0.474 ns from each
gives about +0.41, -0.01 and -0.03 ns, so the top and the flat hierarchy
need work and the partition does not. The paths that set the figures, and
the fix for each:

* Top, the track stores' reads. The 512x64 SRAM's access is 6.8 ns at the
  slow corner with the derate, and its output went through a buffer, the
  read register's enable gate and an inverter pair to a register that the
  placer had pulled up to 385 um toward the regularizer. The floorplan now
  puts each read register's gates under the macro pin that feeds them and
  the register in the row below, held through global placement, and the
  scan stage keeps those places when it swaps in the scan flop. The RTL is
  not changed: the enable stays a gate in front of the flop.
* Top, the regularizer's blend products. They are one multiply a cycle from
  the capture registers and had about 0.5 ns at 8.474 ns. They meet 8.0 ns
  once repair works on them, which it did not while ``scan_en``, free in the
  flow and timed at 8.0 ns with a 4.2 ns budget, was the worst path. The
  flow's placement and repair now give ``scan_en`` five ``core_clk`` periods
  of setup, since the tester changes it only at the shift clock. The
  sign-off's constraints do not carry this exception. Its ``func`` mode
  holds ``scan_en`` at 0 and its ``shift`` mode leaves it free, so that its
  paths to the scan flops and the clock gates' test enables are timed at
  40 ns with the 20 ns port budget. Release 1.x held it at 1 in shift, and
  then no sign-off mode timed those paths.
* Partition, the sample window's kernel sample broadcast to the 13 lanes and
  the normalizer's covariance product. Both keep about 0.4 ns at 8.0 ns, so
  they stay as they are.
* The flat hierarchy adds the spine crossings, whose budget is the
  partition's 5.0 ns above, and nothing of its own; it follows the top.

Hold does not scale with the period, but the grade rebuilds both levels,
so the repair margin is set from a measurement. The global-route stage
records the fast-corner hold slack of every endpoint under 0.5 ns and the
detailed-route stage compares its own, at the fast corner with both
modes' paths in one run. In the first builds 99% of the endpoints lost at
most 0.034 ns in the partition and 0.096 ns at the top, and of the
endpoints that repair had left within 0.1 ns of its margin none lost more
than 0.026 and 0.044 ns. Hold repair keeps 0.04 ns in the partition and
0.10 ns at the top, on top of the 0.05 ns uncertainty, and the SRAM clock
pins keep their 0.10 ns more. The change stage after detailed routing
repairs hold again on the extracted wires, so an endpoint of the tail that
still misses is mended there.

Nothing else moves. The loop stays at 6 to 9 edges, and the frame rate on a
full grid becomes 125,000,000 / (256 x 1,152) = 423.9 frames/s. Dynamic
power scales with the clock, so the virus draws about 6% more and the IR
drop grows by the same share: the top's 0.546% becomes about 0.58% of its
1.1%, and the flat solve's worst rail at 1.25 times the virus power about
1.35% of the 2% limit.

Floorplan
=========

Partition
---------

The partition is hardened once and placed four times. Its outline follows
from 52% utilization, counted as standard cells and macros over the core.
The four SRAMs take 244,733 um^2 (416.64 x 118.78, 702.83 x 136.97,
596.48 x 118.78 and 236.8 x 118.78 um). The search tile and the running-sum
SRAM sit side by side on the north edge (1,379 um with three 20 um
keep-outs), so the core is 1,390.08 um wide, on whole sites, and the height
follows from the area:

================================================  =============
Item                                              um^2
================================================  =============
Cells after synthesis                             394,600
Growth of the scan flops                          60,700
Clock tree and repair, 9% of both                 41,000
Four SRAMs                                        244,700
Total at 52%: core 1,390.08 x 1,028.16 um         1,429,200
================================================  =============

The 9% is the growth measured on the first routed partition (496,400 um^2
of cells against 456,200 synthesized and swapped). The first pass allowed
20% and ended at 49% utilization on a core 1,096 um tall. The partition's die
is 1,399.68 x 1,035.72 um and the top's 2,919.84 x 2,532.60 um (run record
"Partition outline at 52%").

The RTL is frozen, and this outline with it. A later change of the RTL needs
a reason from a report, a review or a failing test, and the frozen design's
RTL and scripts stay as they are, so that make rebuilds its database.

Inside the partition, drawn as ``u_partition_0`` (NW) with its pin edge
south:

* the search tile (east) and the running-sum SRAM (west) on the north edge,
  R0, pins facing down;
* the kernel strip and the correlation map on the south edge at the west end,
  MX, pins facing up, which leaves the east 600 um of the south edge for the
  pin window;
* the sample window between the search tile's pins and the lanes, the
  running-sum unit under its SRAM, the normalizer in the middle of the west
  half, the peak finder beside the map, the loader and control beside the pin
  window;
* a 20 um keep-out round every macro.

Signals route on Metal1 to Metal5. The partition's grid is on Metal5 and
TopMetal1, and its LEF blocks every layer up to TopMetal1.

Each partition port has 5.0 ns outside the partition, in and out, counted
from the mean clock arrival at the partition's registers. That covers the
top's flop, the spine wire and its buffer, and leaves 2.75 ns inside
for the port buffer and the first flop. The top's clock tree is balanced to
the insertion delay of the partitions' timing views, so the registers on
both sides of the spine edge are clocked within the port-skew window.

Top
---

The partitions sit two by two about a west-east spine: NW (R0) and NE (MY)
north of it, SW (MX) and SE (R180) south, so every pin window faces the spine
beside the 60 um channel between west and east. The die is
2,919.84 x 2,532.60 um: two partitions of 1,399.68 um and the 60 um channel
across, with 30.24 um margins (63 sites), and two partitions of 1,035.72 um
and the 400.68 um spine (106 rows) up.

The spine holds the track stores at its west and east ends, with their read
registers beside them, and the top's logic spread over the rest, the
interface logic under the partitions' pin windows. The I/Q bus runs along the
spine's edge, stage 1 at the west end and stage 2 at the east end.

=================  ========================  ===================================
Edge               Ports                     Route to the spine
=================  ========================  ===================================
North              core_clk, rst_n, req_*,   within 160 um of the channel axis,
                   s_axis_*, m_axis_*        through the north channel
South              scan_en, test_mode,       through the south channel
                   scan_in, scan_out
West               iq_clk, iq_rst_n,         spine, west end
                   iq_in_data
East               iq_out_data               spine, east end
=================  ========================  ===================================

The top routes signals on Metal1 to TopMetal1, never over a partition, and
uses TopMetal2 for power. Channels between partitions are plain and at most
60 um wide.


Spare cells
-----------

Both levels carry spare cells for later metal-only changes, about 1% of
their cells, in clusters of 14: three ``inv_2``, an ``inv_4``, two
``nand2_1``, two ``nor2_1``, an ``a21oi_1``, an ``o21ai_1``, a ``mux2_1``, a
``buf_2``, a ``buf_4`` and a ``dfrbpq_1``. Their inputs are tied low through
tie cells, their outputs are open, and they are placed after global
placement beside the units that a change would touch and then locked. A
spare flop is a plain flop on its unit's clock, with data and reset tied
low, so it is a clock-tree leaf but stays off the scan chains.

===========  =================================================  ======  ==========  ===========================
Level        Units (clusters)                                   Spares  Area        Utilization without / with
===========  =================================================  ======  ==========  ===========================
Partition    control 3, loader 3, lanes 8, normalizer 4,        294     3,582 um^2  40.45% / 40.80%
             peak finder 3
Top          parser 3, arbiter 2, regularizer 3, output FIFO    196     2,388 um^2  33.38% / 33.66%
             2, each track store 1, each I/Q stage 1
===========  =================================================  ======  ==========  ===========================

Utilization here is cell area over the core less macros and partitions,
tie cells counted with the spares (610 and 406 um^2). Counted with the
macros, as the outline was sized, the partition goes from 50.7% to 51.0%,
still under the 52% of its frozen outline. ``make spare-list`` writes each
level's spares with their places from the final layout into the hand-off.


Power grid and IR drop
======================

A partition has Metal1 followpins, horizontal Metal5 straps that cross the
SRAMs' Metal4 supply pins, and vertical TopMetal1 straps that are its supply
pins. An SRAM's ``VDD!`` pins cover only the band along its pin edge (about
39 um deep, 47 um on the two-port macro) and ``VDDARRAY!`` the rest, so every
macro gets its own Metal5 straps, at least one in each band, and
``VDDARRAY!`` is tied to VDD, in the partitions and for the track stores.
The partitions' TopMetal1 straps run to their outline.

The top has horizontal TopMetal2 straps over the whole die, dropping onto the
partitions' TopMetal1 pins, and vertical TopMetal1 straps in the spine that
continue the partitions' straps end to end, column for column, with one pair
in the channel. Metal1 rails and Metal5 straps fill the spine, with the
Metal5 straps laid between rails so that every rail gets its own stacks up to
TopMetal1. Supply enters at six TopMetal2 taps
a rail, three on the north edge near x = 480, 1,450 and 2,420 um and three
on the south edge, and the top's power sources list exactly these.

The requirement is 2% a rail on the full hierarchy at 1.25 times the virus
power, which is 1.6% at the virus power since static drop scales with
current. It is shared as 1.1% for the top (to the partition pins and its own
cells) and 0.5% inside a partition. The taps are on the north and south
edges and TopMetal2 runs east-west, so the north-south current runs in the
partitions' TopMetal1 straps and the spine's straps that continue them. The
top's analysis models the partitions' pins as wires (54 um of pin between
two TopMetal2 straps is 0.52 ohm) and draws each partition's current at its
pins, so the top's figure includes the drop along those straps. The
hierarchy is checked by two scripts of the project's own. One solves both
levels' grids flat from the six taps a rail at 1.25 times the virus power
(``make ir-flat``), and its worst node is the figure held to 2%. The other
adds the two levels' own figures at the worst node of either level, wherever
it lies (``make ir-hierarchy``). In the 125 MHz grade the virus power is
measured at 8.0 ns.

The lane array is the hot spot: under the virus nearly every lane flop
toggles and its clock buffers cluster beside it, where Metal5 also carries
the sample window's fanout. The partition grid puts its TopMetal1 straps
closer over the lane array, keeps Metal5 straps to the pitch the fanout
routing leaves, and spreads the lane array's clock buffers along the lanes.

The power virus is the bench run ``+test=virus`` (at most 50,000 cycles).
Stress mode is on, so every SRAM is enabled for a read or a write in every
cycle. Each partition correlates full-swing random tiles of one 8 x 24 point
frame, which outlasts the run so that no partition waits at a frame change,
and the I/Q bus is inverted in every ``iq_clk`` cycle. Its power must exceed
that of ``+test=workload``.

The partition's sign-off takes its power from the partition bench's run of
the same name, in which one partition correlates such a frame alone, with
every tile answered in the cycle after its request.

Its steady window runs from the first ``core_clk`` cycle in which all four
partitions correlate (``compute_run`` high) to the last such cycle, and must
hold at least 45,000 cycles. In that window the run must reach these
fractions, which ``make virus-figures`` measures from outside the bench:

=========================  ==============================================  =====
Figure                     Fraction of the window's cycles                 Bound
=========================  ==============================================  =====
virus_correlating          all four partitions correlate                   1.0
virus_kernel_strip         every kernel strip is accessed                  1.0
virus_search_tile_a        every search tile is accessed on port A         1.0
virus_search_tile_b        every search tile is accessed on port B         1.0
virus_running_sums         every running sums SRAM is accessed             1.0
virus_correlation_map      every correlation map is accessed               1.0
virus_track_stores         both track stores are accessed                  1.0
virus_iq_window_toggle     bits of ``iq_out_data`` that change, a cycle    1.0
virus_lane_toggle          lane register bits that change, a cycle         0.35
=========================  ==============================================  =====

The bench asserts the I/Q figure itself (``FIGURE virus_iq_toggle``). The
lane registers (``product_q`` and ``acc_q`` of every lane) cannot toggle in
every cycle: random 8-bit samples change about 0.38 of their bits a cycle,
since the top bits of the products and of the accumulators seldom move. On
the final netlists of release 1.0 (118 MHz) the virus drew 246 mW at the
typical corner, of which the SRAMs took 75 mW, against 173 mW for the
workload (run record *Virus power*). Release 3.0 at 8.0 ns draws 216.83 mW
under the virus and 139.41 mW under the workload (run record *Release
3.0*).


Test
====

The design is fully scanned with clock gating. Each partition has four chains
and the top three core chains and one I/Q chain. ``scan_in[4k+j]`` and
``scan_out[4k+j]`` serve chain ``j`` of partition ``k``, 16 to 18 the top's
core chains and 19 the I/Q chain. No chain crosses a clock domain, so no
lockup latch is needed, and none ends on a synchronizer's first stage. Clock
gates are ``sg13g2_slgcp_1`` behind ``ste_clock_gate``, with the test enable
on ``scan_en``. SRAMs are not in the chains. The scan ports stand in the RTL,
with the outputs tied low until the flow stitches the chains.

Observe points
--------------

The SRAMs are black boxes to the scan patterns: their outputs are unknown
and their inputs are observed by nothing, so logic whose only paths end at a
macro's inputs could not be tested. Each SRAM wrapper therefore takes the
nets that drive its macro's inputs into XOR trees, each of which a scan flop
of the wrapper (``observe_q``) captures. The flops share a clock gate whose
enable is ``test_mode``, so in the func mode they take no clock once the
reset is released, and in shift the gate opens as every gate does. They take
the wrapper's reset, lie on the scan chains, and no logic reads them.

Every net that drives an input is observed: the functional enables, address
and write data, and ``BIST_EN``, ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``,
``BIST_ADDR`` and the two background nets, which drive the even and the odd
BIST data pins. The tied inputs (``A_DLY``, ``B_DLY``, the bit masks of the
256-word macros and the BIST bit masks, and the search tile's ``B_WEN`` and
``B_DIN``) are constants and cannot be observed. The track store writes the
same 32 bits into both halves of a word and has one mask net for each half,
so its wrappers observe the lower data half and one mask bit of each half.
A tree that took both copies of a net would cancel it.

The observed nets are kept through synthesis, so each tree reads the very
net that drives the pins, and only the buffers that the layout puts between
a tap and its pins stay unobserved (481 in a partition and 321 at the top,
against 597 and 447 unobserved cells in front of the pins without the
observe points). Every tree also takes a net of its own macro alone (an
address bit or an enable), because the kernel strip and the search tile
share their write data and the wrappers of a level share the self-test's
nets: two trees of shared nets alone would be equal, and synthesis would
join their flops. Nets that share a term go to different trees, since
their XOR would cancel it: the even and the odd background net (the even
one also carries the invert term), and the search tile's two self-test
enables (both carry the running test's term).

=================  =============  ======  ===========================================
Wrapper            Nets observed  Flops   Trees
=================  =============  ======  ===========================================
Kernel strip       57             4       data and address (3), self-test and read
                                          enable (1)
Search tile        67             4       port A data (2), addresses and enables (1),
                                          self-test and port B enable (1)
Running sums       73             5       data and address (4), self-test and read
                                          enable (1); 12 data bits are tied low by
                                          the running-sum unit
Correlation map    41             3       data and address (2), self-test and read
                                          enable (1)
Track stores A, B  61 each        4 each  data, mask and address (3), self-test and
                                          read enable (1)
=================  =============  ======  ===========================================

A partition has 16 observe flops and 4 clock gates, the top 8 flops and 2
gates, and the first layout's trees took 213 XOR cells a partition and 114
at the top. The trees are not gated in the func mode. On the workload of
that layout they and the flops' data pins drew 0.26 mW in the four
partitions together and nothing measurable at the top, whose track stores
are seldom accessed. The flops are sinks of the core clock's tree, which
reaches them through their gates, and since they sit by their trees near
the macros' drivers, away from the other sinks, a partition's tree grew
from 962 to 1,009 buffers, about 0.9 mW of the workload over the four
partitions (run record "Release 5.0").


Memory self-test
================

Each level tests its own SRAMs with a March C- self-test through the
macros' BIST inputs. The partition has one controller (``ste_mbist``) for
its four macros and the top one for its two track stores. The test runs on
``core_clk`` at 8.0 ns in the func mode, after a reset and with no traffic.
The tester raises ``mbist_start``, waits for ``mbist_done`` and reads
``mbist_fail``. Which memory failed, and where, is read from the result
registers by a scan unload. The memories' contents are lost, so a reset
must follow before the block is used again.

Algorithm
---------

March C- has six elements and ten operations a word. ``w`` writes the
background ``D`` or its inverse, ``r`` reads and compares, and the
direction is that of the address:

=======  ===========  ==========  ==========================
Element  Direction    Operations  Per word
=======  ===========  ==========  ==========================
M0       up           w0          1
M1       up           r0, w1      2
M2       up           r1, w0      2
M3       down         r0, w1      2
M4       down         r1, w0      2
M5       up           r0          1
=======  ===========  ==========  ==========================

Here 0 is ``D`` and 1 is its inverse. A pass runs the six elements once with
one background: solid (``D`` all zeros) or alternating bits (``D`` =
``...0101``, bit 0 set). Every operation takes one cycle and a word's two
operations follow each other, so a pass of ``N`` words takes ``10N``
cycles. The controller never gives both ports of the two-port an operation
in the same cycle, so the search tile sees no same-address access on its
two ports. A write on one port and the next cycle's read of that word on
the other do occur, at the last address of M2 and the first of M3 and at
address 0 from M4 to M5, and are legal. Because the ports are never busy
together, a fault that shows only when both ports work in one cycle is not
covered.

=====  ====================  =================================  ==============================
Pass   Background            Partition                          Top
=====  ====================  =================================  ==============================
0      solid                 all four; search tile written on   both track stores
                             port A, read on port B
1      alternating           all four; as pass 0                both track stores
2      solid                 search tile alone, written on      \-
                             port B, read on port A
3      alternating           search tile alone, as pass 2       \-
=====  ====================  =================================  ==============================

The macros of a level run side by side, each with its own address range:
256 words in a partition, 512 in the top. A partition's test takes
4 x 2,560 operations and the top's 2 x 5,120, so a partition's
``mbist_done`` rises 10,248 edges after its ``mbist_start`` and the top's
10,253 after its port's, well inside the budget of 100,000 cycles for all
18 macros. Every write uses the full bit mask.

Sequence
--------

Cycles are counted in ``core_clk`` rising edges from the one at which a
level's controller takes the start (edge 0).

==========  ==============================================================
Edge        Event
==========  ==============================================================
0           The start is taken: the level's functional logic enters reset
            (``hold``), the results, ``mbist_done`` and ``mbist_fail`` are
            cleared
1           Every ``BIST_EN`` of the level rises, with every ``BIST_MEN``
            low
3           First operation
3 + P - 1   Last operation, with ``P`` operations in all (10,240 in either
            level)
P + 4       Last comparison
P + 5       ``BIST_EN`` falls
P + 6       ``mbist_done`` rises, with ``mbist_fail``
==========  ==============================================================

The macros' datasheet allows no operation in the cycle before and the
cycle after a change of ``BIST_EN``. The functional logic is in reset from
edge 0, and every register that drives a functional memory enable has an
asynchronous reset, so it gives no operation at edges 1 and after, and
``BIST_MEN`` is low at edges 1, 2, ``P + 3`` to ``P + 6``. An assertion in
the controller checks this rule at every change of ``BIST_EN``. The
Liberty views give ``BIST_EN`` no timing check, so its path is not timed
as a register path. By this sequence the macros must take its rise at
edge 2, so it has one period less the pin's setup, and ``make bist-paths``
holds its latest arrival at every macro to that.

A read at edge ``t`` is taken by the wrapper's read register at ``t + 1``,
which loads on a self-test read as on a functional one, and compared with
the expected word at ``t + 2``. The comparison stands in the wrapper beside
the read register. The search tile's read register takes port B's data, or
port A's in passes 2 and 3. The wrappers' read registers, their gates and
comparisons are reset by ``rst_n`` alone and are not held, since the test
reads through them. The controller keeps each operation's address, pass and
element for two cycles, so that the first mismatch of a memory records
where it was read.

Ports
-----

============  =====  ===  =========================================================
Port          Level  Dir  Function
============  =====  ===  =========================================================
mbist_start   top    in   Asynchronous. Synchronized by two flops into
                          ``core_clk``; a rising edge of the synchronized level
                          starts the test
mbist_done    top    out  From a flop. Rises when the top and all four partitions
                          have finished; held until ``rst_n`` or the next start
mbist_fail    top    out  From a flop. OR of every memory's fail flag, valid with
                          ``mbist_done``; held until ``rst_n`` or the next start
mbist_start   part   in   Synchronous to ``core_clk``, from the top's flop that
                          holds the synchronized level; a rising edge starts the
                          partition's test
mbist_done    part   out  From a flop, as at the top, for the partition
mbist_fail    part   out  From a flop, OR of the partition's four fail flags
============  =====  ===  =========================================================

The top's pins stand on the south edge beside the scan pins, and the
partition's in its pin window. No earlier pin moves. The top's
``mbist_done`` is the AND of its own controller's done and the four
partitions' ``mbist_done``, and its ``mbist_fail`` the OR of its two fail
flags and the partitions' ``mbist_fail``, each taken through a flop at the
top's input and then through the output flop.

The start's synchronizer, the level's edge detector and the flops that
carry the start to the partitions are reset to 1, so a start that is high
when the reset ends starts nothing: the tester holds ``mbist_start`` low
from before ``rst_n`` rises until at least the fourth rising edge of
``core_clk`` after it, and then raises it. ``mbist_start`` must stay high,
and low, for at least three ``core_clk`` periods. A rising edge while a
test runs is ignored, and a new start is given only after ``mbist_done``.
A ``rst_n`` in mid-test aborts the test at once and clears the controller,
``hold``, ``mbist_done`` and ``mbist_fail``, but not the result registers.
A word under access when the reset arrives may be written with anything,
which does no harm, since the test has already lost the memories'
contents.

While a level's test runs, and after it until ``rst_n``, its functional
logic is held in reset exactly as by ``rst_n``. No port accepts or offers a
transfer: ``s_axis_tready``, ``req_valid`` and ``m_axis_tvalid`` are low at
the top, and ``tile_ready``, ``center_ready``, ``treq_valid``,
``disp_valid`` and ``frame_done`` at each partition. A start in the middle
of traffic cuts it as a reset would, and a transfer that is offered is
held by its valid and never taken. An output whose valid was raised loses
it without a transfer, as at a reset. The I/Q pass-through is on its own
clock and reset and runs on undisturbed. The top enters this state two cycles
before the partitions, which take the start through one more flop.

Result registers
----------------

Each memory has a fail flag and, from its first mismatch, the address, pass
and element of the failing read. They are scan flops of the controller,
cleared by a start and written only at a memory's first mismatch, each
memory's behind a clock gate of its own whose enable is the start or that
first mismatch. They have no reset, because the chip reads them by a scan
unload, and ``test_mode`` may change only while ``rst_n`` is asserted. The
sequence is: wait for ``mbist_done`` and read ``mbist_fail``, assert
``rst_n`` and ``iq_rst_n``, raise ``test_mode``, release the resets, raise
``scan_en`` and shift the chains out. Their places in the chains are given
in the integration notes. Which bit failed is not recorded, so a failing
cell, a failing column and a failing word look alike in the record.

======  ===================  ===========  ===============================================
Level   Memory (index)       Register     Bits
======  ===================  ===========  ===============================================
part    kernel strip (0),    fail         1: a read of this memory mismatched
        search tile (1),     address      8: address of the first failing read
        running sums (2),    pass         2: its pass (0 to 3)
        correlation map (3)  element      3: its element (1 to 5 for M1 to M5)
top     track store A (0),   fail         1
        track store B (1)    address      9
                             pass         1 (0 or 1)
                             element      3
======  ===================  ===========  ===============================================

Clocks, shift and capture
-------------------------

Each macro's ``A_BIST_CLK`` (and the search tile's ``B_BIST_CLK``) takes
``core_clk`` through a clock gate of its own in the wrapper, whose enable is
the controller's running flag, set at edge 0 and cleared at edge ``P + 6``.
The gate is therefore open at every edge around which ``BIST_EN`` can change
(edges 1 and ``P + 5``), and in reset and shift as every gate is, so the
macro's internal clock multiplexer always selects between two copies of
one clock and a change of ``BIST_EN`` cannot cut a clock pulse. Idle, the
BIST clock pins do not toggle, which the first layout showed to cost
1.39 mW of the workload. The BIST clock pin is a sink of the tree behind
its gate, balanced with the others by the tree builder, and the self-test's
read and compare flops of the wrapper sit behind the same gate. Every ``BIST_EN`` is a flop's output ANDed with ``~scan_en`` and
``~test_mode``, so in shift and capture every macro stays on its functional
inputs and the controllers' flops only shift or capture. The functional
reset comes from the ``rst_n`` port in ``test_mode`` as before, and
``hold`` has no effect there.

The controller's sequencer sits behind one clock gate whose enable is the
start or a running test, and each memory's result registers behind their
own, so an idle controller costs its leakage, the few free-running flops of
the start, ``hold``, ``mbist_done`` and ``mbist_fail``, and the wrappers'
comparisons, which see the functional reads. Every new flop is on a scan
chain.

Floorplan and timing
--------------------

The controller is placed by the placer from its connections, with no
region. Its operation registers drive every macro's BIST pins in one
cycle: in a partition the farthest pins (the search tile's in the north-east
corner and the kernel strip's in the south-west) are about 1.2 mm of wire
from the middle, and the track stores stand 2.4 mm apart at the spine's
ends, so the top's controller near the middle of the spine reaches each in
about 1.2 mm. At about 0.5 ns a millimetre of buffered wire at the slow
corner, each BIST input has more than 6 ns of its 8.0 ns, so no register
stage is needed. The compare in each wrapper reads its own read register,
and only its one-bit mismatch crosses the level to the controller. These
paths are timed as every other register path, at slow and fast and in
both modes, and the worst BIST paths of each level are reported by
``make bist-paths``.

Power
-----

During a test every macro of a level is accessed in each cycle of passes
0 and 1 and the search tile alone in passes 2 and 3, and the functional
logic is held in reset with its clock gates shut. The test's power is
then mostly the SRAMs' (about 50 mW from the final netlists with all 18
busy) and the clock of the registers that have no gate. With the gates open
in the hold, as a first layout had them, the test drew 222.21 mW, more than
the virus's 217.57 mW. It is measured from ``test=mbist_power`` by the same
script as the workload and the virus (``make virus-power``), which fails
unless the virus draws more.


Manufacturing test of the logic
===============================

The logic is tested for stuck-at faults by scan patterns that the chip's
tester applies through the 20 chains. Patterns are generated for each level
on its final netlist by the project's own ATPG (``dft/``): the partition's
on a partition alone, with its inputs forced and its outputs measured at
its own ports, and the top's on the full hierarchy with the four
partitions' netlists, which test the whole block from its ports. In the
block a partition's ports are wired to the top's flops, so the chip
applies the top's patterns; the interface specification's section "Scan
test" says what a broadcast of the partition's patterns would need. The target is a stuck-at test coverage of at
least 98% at each level.

Fault model
-----------

A fault is a single stuck-at 0 or 1 on one pin of one standard cell of the
routed netlist. The SRAM macros are black boxes: their pins carry no
faults, their outputs are unknown and their inputs are not observed.
Filler, tap and decap cells have no logic pins. The antenna diode's pin has
no function, so its two faults can change no output.

Faults are collapsed by equivalence before they are counted: the input and
output faults of a buffer or inverter, an input fault at the controlling
value of an AND, NAND, OR or NOR with the matching output fault, and the
driver's output fault with its only load's input fault on a net without
fanout. Each collapsed fault stands for the faults of its class, and both
counts are reported. Coverage is computed on the collapsed faults.

Every fault ends in exactly one class:

=====  =======================  ===================================================
Class  Name                     Rule
=====  =======================  ===================================================
DT     detected                 a pattern's expected response differs in a bit that
                                is compared; DI (by implication) when only the chain
                                test detects it, on the shift path or the clocks
PT     possibly detected        the good response is known and the faulty one
                                unknown; counted as half
AU     untestable here          untestable under the test's constraints: blocked
                                by a macro, by an unknown, by a held input or by a
                                non-scan flop, each with its cause
UT     untestable               by proof, with every input, ``test_mode`` and
                                ``scan_en`` free and every macro input taken as
                                observed: unused (no path to any flop, output or
                                macro input), tied (held at its stuck value by the
                                tie cells alone), redundant (no assignment detects
                                it, proved by a complete search and again by a
                                formal run)
UD     undetected               none of the above, aborted searches included
=====  =======================  ===================================================

A fault is judged in the order DT, PT, AU, UT, UD, so a fault that no
pattern can detect through a macro is AU, never UT, and only a fault that
no assignment detects in the unconstrained circuit leaves the count. Test
coverage is (DT + PT/2) / (all − UT) and fault coverage is (DT + PT/2) /
all, both on the collapsed faults. A fault whose redundancy proof is
undecided is counted AU, never UT.

Capture mode
------------

Patterns are applied in a third mode, ``capture``: ``test_mode`` = 1,
``scan_en`` = 0, both clocks at 40 ns, the resets from their ports and held
released, ``mbist_start`` held low. Every ``BIST_EN`` is then 0, since it is
ANDed with ``~test_mode``, and every clock gate follows its functional
enable, so a register behind a closed gate keeps its loaded value through
the capture pulse. No data crosses between ``core_clk`` and ``iq_clk``, so
one pulse on each clock in the same cycle captures both domains, and
their order does not matter.

The protocol, in the terms of the interface specification:

====  ========================================================================
Step  Action
====  ========================================================================
1     ``rst_n`` and ``iq_rst_n`` asserted, ``test_mode`` raised, the resets
      released away from any clock edge, ``mbist_start`` low
2     Chain test: ``scan_en`` = 1, a 0011 sequence shifted through every
      chain at 25 MHz and shifted out again, every ``scan_out`` bit compared
3     Reset pattern: a load of ones, ``scan_en`` = 0, ``rst_n`` and
      ``iq_rst_n`` asserted for one cycle with no clock pulse, then an
      unload. It tests each flop's reset pin and the reset trees, which
      capture cannot, since the resets are held released there
4     For each capture pattern: ``scan_en`` = 1 and a load of every chain at
      25 MHz, the previous pattern's response shifted out at the same time
5     ``scan_en`` = 0, the free inputs forced, the outputs measured
6     One capture pulse on ``core_clk`` and on ``iq_clk``
7     ``scan_en`` = 1, back to step 4; after the last pattern one more
      unload
====  ========================================================================

Each tester cycle is 40 ns: inputs change at 0 ns, outputs and
``scan_out`` are strobed at 15 ns, and the clocks are high from 20 ns to
30 ns, so every value is read before the edge that changes it (interface
specification, section "Scan test"). A pattern takes as many shift cycles
as the longest chain, plus the capture cycle. The capture mode is timed
at the slow corner for setup and at the fast corner for hold, with the
sign-off's derates and uncertainties, by ``make capture-timing``: the
sign-off's locked limits name clocks for ``func`` and ``shift`` only, and
its constraint check fails a third mode whose clocks no limit names.

Unknowns
--------

An unknown value in an expected response is masked (written X) and
counted. The sources are:

* the SRAM outputs, which reach only their read registers, so a read
  register whose gate opens in capture captures an unknown;
* the non-scan flops, which are the first stages of the reset and start
  synchronizers (one a partition's reset and start, three at the top) and
  the spare flops, whose inputs are tied. A first stage is held constant
  by the protocol: a reset stage loads 1 at the first edge after its reset
  port rises, and the start stage follows ``mbist_start`` = 0, so each
  second stage, a scan flop, captures a known value in every pattern. The
  spare flops drive nothing, so their faults are unused.

The self-test's result registers have no reset but are scan flops, so a
load sets them like any other. Asynchronous resets are held released in
capture, and each flop's reset pin is computed from the logic, so a fault
that asserts one is seen as a reset of that flop.

Logic in front of the macros
----------------------------

The address, data and control inputs of the SRAMs, functional and BIST,
are observed only through the macros, and a black box observes nothing.
A structural count on release 4.0's partition netlist found 6,928 of its
192,416 pin faults (3.6%) whose every path ends at a macro input, and the
ATPG's first run on release 4.0's netlists classed 4,505 of the
partition's 151,000 collapsed faults (3.0%) and 18,847 of the top's
(2.8%) as observable only through a macro, more than the 2% that the
target leaves. The first run reached 92.3% at the partition and 90.9% at
the top, so patterns alone cannot reach the target.
Patterns that write and read through a model of each macro would need
three capture cycles (write, read, read register) and a sequential search
through the memories' state. Observe points are simpler: each wrapper
folds every distinct signal that drives its macro's inputs into a few
scan flops through XOR trees (section "Observe points"), so a fault in
front of a macro changes an observed bit. Only the buffers that the
layout places between a tap and the macro pin stay unobserved, with the
constant inputs (``A_DLY``, the bit masks tied high), whose tie cells'
opposite faults are blocked by the macro.

Patterns and their checks
-------------------------

The patterns are written in STIL 1.0 with the protocol, and in a plain
text file of the project (``LEVEL.patterns``) that the gate-level benches
read. Both are rebuilt by ``make atpg-LEVEL`` (and ``make handoff``) from the committed sources and
the level's final netlist, and are part of the hand-off. They are checked
on the final netlists with the kit's cell models in zero-delay simulation:

* every pattern by a parallel load of the chains, the capture, and a
  compare of every flop and output;
* the chain test, the first 32 patterns and 32 drawn at random, fully
  serially from the ports, every ``scan_out`` bit compared;
* 650 faults drawn from the detected ones (500 by capture, 100 by the
  chain test, 50 by the reset pattern), each forced into the netlist and
  caught at a ``scan_out`` by the pattern that the ATPG names;
* 200 faults drawn from the redundant ones (all, if fewer), each proved
  by a formal run that shares nothing with the ATPG. A fault whose proof
  is undecided is counted AU, and the level must still reach 98%.

The ATPG
--------

The ATPG is the project's own C++ program, built by make from ``dft/``
without any CPU-specific flags. The one ATPG package that installs from
the registries (``fault-dft`` 0.9.4) was measured first: on this machine
its pattern generation stops on an illegal instruction within 20 s, even
on a netlist of two cells, and elsewhere it had not finished a 2,700-cell
netlist in four minutes, against 124,000 cells for the top's hierarchy. It reads the kit's Liberty and builds every
cell's logic from the ``function``, ``ff`` and clock-gate groups, so its
model of a cell is the library's (the clock gate's from its statetable).
It first fault-simulates random patterns, 64 at a time in three-valued
logic, dropping each fault at its first detection, then targets every
remaining fault with PODEM and a backtrack limit, fills the unassigned
bits at random and fault-simulates the new patterns. A fault that capture
cannot test is searched again in the unconstrained circuit (every input,
clock, flop and first stage free, every macro input observed): an
exhausted search without a hit of the limit proves it redundant, and
otherwise it is AU with its cause; a search that hits the limit leaves the
fault UD. Its own test
(``make atpg-test``, part of ``make ci``) compares its classes on a small
netlist of the design with an exhaustive fault simulation that does not
use its code, and fails when a fault is planted in its cell model.


Verification
============

The reference model (``model/``) implements this specification bit for bit
at the level of frames, points and records. The self-checking top-level
bench (``tb/``) acts as the host, the tile source and the strain block, and
compares every record and status beat with the model, the status
record's ``gated`` field included, which it also checks against its own
tally of the frame's records with quality 0. Its runs:

=====================  ==========================================================
Run                    Purpose
=====================  ==========================================================
test=workload          Sustained workload with all four partitions busy;
                       prints ``FIGURE point_cycles`` and ``FIGURE lanes``;
                       activity for power
test=virus             Power virus, at most 50,000 cycles
test=reset_core        rst_n alone in mid-tile and mid-configuration packet,
                       stale response after reset, access in the first cycle
test=reset_iq          iq_rst_n alone in mid-traffic, both resets together,
                       minimum lengths, random start state, and frames run
                       with test_mode high and the reset bypass in use
test=backpressure      Random ready patterns on m_axis and req, the output
                       FIFO filled, protocol assertions, then req_ready held
                       low over four frame starts, after which the queued
                       requests must leave in round-robin order, with each
                       partition in turn answered last, and a frame with
                       every tile answered 500 cycles after its request, at
                       which the lane array must never wait (1,152 cycles a
                       point)
test=errors            Truncated and overlong tiles (some cut by a first
                       beat), unmatched tag, stray beats, tile data equal to
                       outstanding request words, drop-count saturation
test=exact             Exact matches placed so that the lags of a point's
                       first pass, on an idle lane array, are neighbours of
                       the peak (lateral lag -3, axial lags -11 to 0), and
                       blends that land exactly half-way, with an odd and an
                       even raw dz
test=wrap              The frame number's wrap from 65,535 to 0 in empty
                       frames back to back, then the first frame with points.
                       A run of our own (``make bench-wrap``), not of the
                       sign-off
test=grid              Grid change between frames, one point, odd and fewer
                       than four columns, tiles across every frame edge, then
                       three frames of one 12 x 1 grid, each column's band
                       moved by whole samples of its own: centers and blends
                       from both track stores, the jump from column c to
                       c + 8, slot B's search tiles answered 3,000 cycles
                       late, and all records gated
test=patterns          Flat and saturated tiles, whole-sample shifts, peaks on
                       every border, faint speckle, a textured row, and a
                       match at a point's last lag beside a noisy interior one
test=full              The full grid of 1,024 points, then a second frame
                       after a held START, with QUALITY raised during the
                       first, in which all 1,024 records are gated
test=gated             The ``gated`` count with no, some and all records
                       gated, two status records waiting in the FIFO
                       together, QUALITY, GRID and START written during a
                       frame, two empty frames under back-pressure, and a
                       reset in mid-frame
test=unknown_writes    Writes to unknown addresses in one-beat and many-beat
                       configuration packets among known ones, every known
                       address, every address one bit from a known one,
                       stray beats and unmatched headers in the cycle of an
                       unknown write's count and the next, runs of drops
                       behind it, tiles cut by a first beat, saturation under
                       unknown writes, and rst_n in mid-packet and while a
                       count waits
test=mbist             Self-test after a reset: core outputs at their reset
                       values and a beat held unaccepted each cycle, the I/Q
                       path running, ``mbist_done`` 10,253 cycles after the
                       start with ``mbist_fail`` low (``FIGURE mbist_cycles``),
                       a second rising edge ignored, done and fail held, a
                       second test, an abort by ``rst_n``, a start held high
                       through a reset, then a frame
test=mbist_faults      Faults injected by the SRAM models into all 18 macros in
                       eight tests, at most one a macro, then a test without
                       faults: ``mbist_fail`` with ``mbist_done`` in exactly
                       the tests with a fault, each after 10,253 cycles. The
                       first five tests each hold the faults of one kind of
                       memory alone. Run in one simulation after test=mbist
=====================  ==========================================================

A run may list several tests (``+test=gated,unknown_writes``), which then
follow each other in one simulation with ``rst_n`` between them, each from
the draws it has alone. The sign-off takes at most twelve runs of a bench,
so it runs test=gated with test=unknown_writes, and test=mbist with
test=mbist_faults, that way.

The partition has a bench of its own (``ste_partition_tb``), which is the
bench of the partition's sign-off. It acts as the top toward one partition
and checks every request word and raw result against the model, and
``frame_done``. In every run it also checks that each output is 0 while
``rst_n`` is low, that the readies rise three edges after the reset is
released (one in ``test_mode``), that ``treq_data`` and ``disp_data`` hold
while their valid is low, and that a tile which ends with ``tile_error`` is
asked for again. It gives the partition inputs that the top never presents,
such as ``treq_ready`` low while no request waits, configuration beats of
other indexes, and a result grant withheld for thousands of cycles. Its
runs:

=====================  ==========================================================
Run                    Purpose
=====================  ==========================================================
seed=1, seed=2         Three frames each, tiles in random order, ``treq_ready``
                       low for long stretches, a frame with no point
test=virus             Power virus of one partition, 49,900 cycles in stress
                       mode on one 8 x 24 point frame of full-swing random tiles
test=patterns          The top-level bench's pattern sets on each partition
                       index, then peaks swept over the lags in bands of falling
                       contrast, centers at the displacement limits, a
                       curvature of 1 in each axis, and bright speckle that
                       takes Qs past 2^21 with peaks near axial lags -8 and 5
test=grid              Tiles across every frame edge, odd column counts, one
                       point, no column, empty grids, 18 and 37 columns,
                       negative positions past the origin, and rows and
                       columns that wrap
test=reset             ``rst_n`` at its minimum length in mid-tile, in
                       mid-configuration and with the lanes busy, a beat in the
                       first cycle after release, frames with one configuration
                       beat, and ``test_mode`` high with a reset in mid-frame
test=errors            Tiles that end early with ``tile_error``, a withheld
                       grant, and random values on idle inputs
test=centers           Every center of a frame offered at its start, so each
                       is taken as soon as the slot's previous search tile is
                       asked for, well ahead of that point's result
test=mbist             As at the top, for one partition: ``mbist_done``
                       10,248 cycles after the start, outputs at 0 meanwhile
test=mbist_faults      As at the top, 14 tests of the four macros, the first
                       four with one faulty macro each, then one without
                       faults, each 10,248 cycles
=====================  ==========================================================

The partition's sign-off also runs the top-level bench, with the partition
where it stands, as an extra bench. A release counts the partition's own
bench alone.

The twelve runs of the top-level bench take 30 to 42 seconds together in
the RTL simulation that the sign-off uses, as the machine's load varies
(release 2.1's sign-off runs), and the partition bench's ten about 6
seconds. The top's run of test=mbist and test=mbist_faults alone takes
about 17 seconds. The run test=wrap is left out of the sign-off, because it
takes 1,119,618 cycles (65,539 frames, about 17 cycles an empty frame).
``make bench-wrap`` builds the top's bench and runs it, in about a
minute. As in every run, each
status record is compared with the model, those with the frame numbers
65,535, 0 and 1 included, and so are the requests, the displacement records
and the status record of frame number 2, the first with points (16).
``make bench-wrap-rejects`` runs it on a copy of the RTL whose frame number
stops at 65,535, and the run fails at the status record of frame 0. The
mutants that the bench cannot catch, and why, are recorded with the mutant
runs in runs/.

The SRAMs of both benches run on bench models of our own
(``tb/ste_sram_models.sv``), written from the kit's datasheets, which the
sign-off takes in place of the kit's models. Without a fault they behave
exactly as the kit's models, and every run gives the same output with
either: ``make sram-model-drift`` runs every run of both benches but the
fault runs, at the RTL and on the final netlists, once on each set of
models and compares the lines that the runs print. Each model finds its
memory from its instance path (the partition index and ``kernel_strip``,
``search_tile``, ``sums``, ``map``, ``store_a`` or ``store_b``, which the
netlists keep in their flattened names) and reads
its fault from the package ``ste_sram_fault_pkg``, which the bench fills
before each test. The faults are applied at every write or, for a read
port, at every read: a cell stuck at 0 or at 1, a cell that cannot rise or
cannot fall, two addresses on one word, a change of a word that inverts a
bit of the next word, two bridged bits of one word, which only the
alternating background finds, and on the two-port a stuck read bit of each
port. The sign-off's bench may not reach inside the design, so there
test=mbist and test=mbist_faults judge the ports alone, at the RTL and in
the netlists. The ports show only the OR of the memories' fail flags, so
the first test of each kind of memory holds that kind's faults alone, and a
wrapper whose comparison never fires fails the sign-off's fault run there.
At the top that first test holds one fault, in the partition whose index
is the kind's (kernel strip 0, search tile 1, running sums 2, correlation
map 3, track store A), so that each partition's flag must reach
``mbist_fail`` by itself. The models also hold the datasheet's rule on
``BIST_EN``: an operation at the clock edge that changes it, or at the next
edge, stops the run with an error. A change between edges comes from an
asynchronous reset and is not judged.

``make bench-mbist`` builds both benches with the modules of
``tb/ste_mbist_sites.sv``, which are bound into every SRAM model and into
each controller, and runs test=mbist and test=mbist_faults on each. In
these runs every BIST input of every macro is compared in each cycle with
the bench's own March C- sequence (operation, address, data, mask and port,
``BIST_EN`` from edge 1 to edge P + 5), and the controllers' result
registers are read. Every kind of macro gets each fault but the
bridge, which goes into the kernel strip, the search tile and a track
store. A faulty
macro's array is cleared before its test, so the bench's reference can
predict the first failing read (address, pass and element) of each memory,
and every other memory must stay unflagged. The records must be cleared
20 cycles into the next test and still hold their failure after the
``rst_n`` that follows each test. For example a cell of word 37
stuck at 0 fails at the r1 of M2 in pass 0, and a stuck bit of port A
first fails in pass 2, the first pass read on that port. ``make
bench-mbist-rejects`` runs the partition's fault run on a copy of the RTL
whose controller ignores the mismatches of its memory 1, and the search
tile's faults fail the run. ``make bench-mbist-gates`` runs both runs on the final
netlists of both levels from the sign-off's four starts (three random and
all ones), where the records have no names and each level is judged by its
ports and its macros' BIST inputs. There the records are read as the
tester reads them: ``make mbist-unload`` runs one test with faults in
nine of the top's 18 memories (three of four when the partition runs
alone), then the unload sequence of section "Result registers", and
compares every record bit at the shift that the hand-off's list of result
registers gives it with the first failure that the bench's reference
predicts. The run
test=mbist_power, of our own, is the self-test alone after a reset, whose
activity gives the test's power in ``make virus-power``.

==========================
Erdre-STE interface
==========================

This is what the host, the tile source and the strain block see of Erdre-STE,
and what a partition sees of the top. The processing behind it is in the
specification, "Erdre-STE speckle-tracking engine".

All core interfaces are valid/ready. A transfer happens on a rising edge of
``core_clk`` where valid and ready are both high. Valid never depends on
ready, and once raised, valid and the data hold until the transfer. Every
output comes straight from a flop, and every data input goes straight to a
flop. A ready input also drives the load enable of its interface's output
register.


Top-level ports
===============

=================  ===  =====  ========  ===========================================
Port               Dir  Width  Clock     Function
=================  ===  =====  ========  ===========================================
core_clk           in   1      \-        Core clock, 125 MHz
rst_n              in   1      async     Core reset, active low
req_valid          out  1      core_clk  Tile request valid
req_ready          in   1      core_clk  Tile request ready
req_data           out  32     core_clk  Request word
s_axis_tvalid      in   1      core_clk  Input stream valid
s_axis_tready      out  1      core_clk  Input stream ready
s_axis_tdata       in   64     core_clk  Tile or configuration beat
s_axis_tlast       in   1      core_clk  Last beat of a packet
s_axis_tuser       in   2      core_clk  [0] configuration packet, [1] first beat
m_axis_tvalid      out  1      core_clk  Output stream valid
m_axis_tready      in   1      core_clk  Output stream ready
m_axis_tdata       out  64     core_clk  Displacement or status record
m_axis_tlast       out  1      core_clk  Status record, last beat of a frame
iq_clk             in   1      \-        I/Q clock, 100 MHz, asynchronous
iq_rst_n           in   1      async     I/Q reset, active low
iq_in_data         in   128    iq_clk    Beamformer I/Q bus in
iq_out_data        out  128    iq_clk    I/Q bus out, two iq_clk edges later
scan_en            in   1      \-        Scan shift enable
test_mode          in   1      \-        Test mode: reset synchronizers bypassed.
                                         With ``scan_en`` low it changes only
                                         the reset release, so frames run as in
                                         ``func``; the self-test needs it low
scan_in            in   20     \-        Scan chain inputs
scan_out           out  20     \-        Scan chain outputs
mbist_start        in   1      async     Memory self-test start, rising edge
mbist_done         out  1      core_clk  Memory self-test finished
mbist_fail         out  1      core_clk  Memory self-test found a fault
=================  ===  =====  ========  ===========================================

Budgets in ``func``, counted from the mean clock arrival at the registers,
with minimum delays of 0 ns:

=====================  ===================  =============
Interface              Inputs               Outputs
=====================  ===================  =============
Envelope stream        4.2 ns (and tready)  4.2 ns
Tile requests          3.8 ns               3.8 ns
Displacement stream    3.4 ns               3.4 ns
I/Q in                 5.5 ns               \-
I/Q out                \-                   5.0 ns
=====================  ===================  =============

In ``shift`` and ``capture`` every port has 20 ns in and out of the 40 ns
cycle, since the tester changes inputs at 0 ns, strobes outputs at 15 ns
and raises the clocks at 20 ns (section "Scan test"). Ports are driven by
``sg13g2_buf_4`` and loaded with 15 fF.


Request word
============

The engine asks for each tile with one 32-bit word on ``req_data``.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
31:30    partition   Requesting partition, 0 to 3
29       kind        0: kernel, 8x8 from the previous frame;
                     1: search tile, 32x16 from the current frame
28:26    session     SESSION register at frame start
25:24    frame       Low two bits of the frame number
23:22    tag         Per-partition count of requests since ``rst_n``,
                     wraps at 4
21:10    axial       First axial sample, two's complement
9:0      lateral     First lateral sample, two's complement
=======  ==========  ===================================================

A partition has at most two requests outstanding. A request is outstanding
from its transfer on ``req_*`` until the last beat of its tile reaches the
partition, or until the parser ends the tile as bad.

The source must answer every request once, with the requested block of the
requested frame, in any order. Outside the frame it repeats the nearest edge
sample. After ``rst_n`` the host must write a SESSION that no request still
unanswered can carry (for example one not used since the last reset), so
that a tile requested before the reset is never taken as the answer to a new
request.


Input stream
============

Packets
-------

``s_axis_tuser[1]`` marks the first beat of a packet and ``s_axis_tlast`` its
last beat. ``s_axis_tuser[0]`` is 0 for a tile packet and 1 for a
configuration packet; the parser reads it on the first beat.

A tile packet has a header beat followed by the tile's data beats:

========  ===========================================================
Beat      Contents
========  ===========================================================
0         ``tdata[31:0]``: the request word, echoed; ``tdata[63:32]``: 0
1..8      Kernel: beat ``1+v`` holds ``K[u][v]`` in byte ``u``
1..64     Search tile: beat ``1+t`` holds ``S[8(t mod 4) + n][t / 4]``
          in byte ``n``
========  ===========================================================

Byte ``n`` is ``tdata[8n+7:8n]``. A kernel packet has 9 beats and a search
tile packet 65.

A configuration packet has one or more beats, each a register write:
``tdata[47:32]`` is the address and ``tdata[31:0]`` the data;
``tdata[63:48]`` is ignored.

Parser rules
------------

===============================================  ================================================
Input                                            Outcome
===============================================  ================================================
Beat without tuser[1] while no packet is open    Starts a stray packet, dropped up to its tlast
                                                 or the next first beat; counted once
Tile header that matches an outstanding request  Forwarded to that partition with its data beats;
of the partition it names (``tdata[31:0]``       the request is no longer outstanding
equal to the request word)
Tile header that matches no outstanding request  Packet dropped and counted
Tile packet whose tlast comes early              The partition gets the beat that carries tlast
                                                 marked ``tile_last`` and ``tile_error``; counted
Tile packet whose expected last beat lacks       The partition gets that beat marked
tlast                                            ``tile_last`` and ``tile_error``; the rest of the
                                                 packet is dropped; counted
First beat while a packet is open                The open packet ends as if tlast had come early
                                                 (a tile being forwarded is ended with
                                                 ``tile_error`` and counted), then the new packet
                                                 starts
Configuration beat at a register's address       Written to its register
Configuration beat at any other address          Written nowhere; counted
===============================================  ================================================

After ``rst_n`` no packet is open, so the parser drops beats until the next
first beat, and counts them as one stray packet. Every dropped packet counts
once, when it is found bad, and every configuration beat at an unknown
address counts once, whether the packet has one beat or many. A
configuration packet is otherwise never counted.
``tdata[63:32]`` of a tile header is not compared. A partition that receives ``tile_error`` discards the tile and
requests it again with a new tag. The drop count is a 16-bit counter,
cleared by ``rst_n``, that stops at 65,535 and is reported in every status
record.

A dropped packet is counted in the cycle after the parser handles the beat
that shows it bad. An unknown write is counted one cycle later than that,
when the write leaves the parser's write register, since the address is
decoded there. If a dropped packet is counted in that same cycle, the
write's count waits until the first cycle in which no drop is counted. A
cycle that counts a drop handles no register write, so the next cycle
brings no unknown write, at most one count waits, and none is lost or
counted twice.

``s_axis_tready`` comes from a two-entry skid buffer. While the parser
forwards a tile, it follows that partition's ``tile_ready``: a partition
takes a beat at most every other cycle. Out of reset the parser stops
taking beats only while a beat waits for a partition's tile port and while
a frame start's configuration beats are sent; otherwise ``s_axis_tready``
is high.


Registers
=========

Configuration packets write these registers. Every register but START is a
shadow copy that becomes active at the next frame start, so a write during a
frame changes nothing in that frame. All reset to 0. Bits that no field
names are ignored, by the previous-valid comparison too.

=======  ========  =======  ============================================
Address  Name      Bits     Meaning
=======  ========  =======  ============================================
0x0000   GRID      5:0      Columns ``C``; 0 gives an empty frame, values
                            above 32 act as 32
                   13:8     Rows ``R``, as columns
0x0001   ORIGIN    11:0     ``z0``, two's complement
                   25:16    ``x0``, two's complement
0x0002   SPACING   7:0      Axial spacing ``sz``, unsigned
                   15:8     Lateral spacing ``sx``, unsigned
0x0003   QUALITY   9:0      Quality threshold of the blend
0x0004   SESSION   2:0      Session number in every request
0x0005   MODE      0        Stress mode: every SRAM port busy each cycle
0x0010   START     \-       Start a frame (any data); held while a frame
                            runs
=======  ========  =======  ============================================


Output stream
=============

Each frame gives one displacement record a point and then a status record
with ``m_axis_tlast``.

Displacement record:

=======  =========  ===========================================
Bits     Field      Meaning
=======  =========  ===========================================
63:62    kind       0
61:42    \-         0
41:32    point      ``32c + r``
31:20    dz         Axial displacement, signed, 6 fraction bits
19:10    dx         Lateral displacement, signed, 6 fraction bits
9:0      quality    Gated quality of the blend
=======  =========  ===========================================

Status record:

=======  ============  ==============================================
Bits     Field         Meaning
=======  ============  ==============================================
63:62    kind          1
61:59    \-            0
58:48    gated         Displacement records of this frame whose
                       gated quality ``qe`` is 0
47:32    frame         Frame number, 0 for the first frame after
                       ``rst_n``, modulo 2^16
31:16    dropped       Drop count
15:11    \-            0
10:0     records       Displacement records of this frame
=======  ============  ==============================================


Partition ports
===============

=============  ===  =====  ==================================================
Port           Dir  Width  Function
=============  ===  =====  ==================================================
core_clk       in   1      Core clock
rst_n          in   1      Core reset, synchronized inside the partition
treq_valid     out  1      Tile request valid
treq_ready     in   1      Tile request ready
treq_data      out  30     Request word bits 29:0
tile_valid     in   1      Tile or configuration beat valid
tile_ready     out  1      Beat ready
tile_data      in   64     Header, data or configuration beat
tile_last      in   1      Last beat of a tile; every configuration beat
tile_config    in   1      Configuration beat
tile_error     in   1      With ``tile_last``: the tile is bad, discard it
disp_valid     out  1      Raw result valid
disp_ready     in   1      Raw result ready (a one-cycle grant)
disp_data      out  42     Raw result
center_valid   in   1      Search center valid
center_ready   out  1      Search center ready
center_data    in   22     Search center
frame_start    in   1      One-cycle pulse: the frame starts
frame_done     out  1      One-cycle pulse: the partition's last result is
                           handed over
scan_en        in   1      Scan shift enable
test_mode      in   1      Test mode
scan_in        in   4      Scan chain inputs
scan_out       out  4      Scan chain outputs
mbist_start    in   1      Memory self-test start, rising edge
mbist_done     out  1      Memory self-test finished
mbist_fail     out  1      Memory self-test found a fault
=============  ===  =====  ==================================================

Each receiver has a two-entry skid buffer, so every ready comes from a flop,
except ``disp_ready``, which is the top's registered grant. Each output is a
flop and each input feeds a flop or, for a ready, the load enable of an
output register, so every crossing of the spine edge is one wire between
flops. The one exception is ``disp_valid``, which reaches the top's grant
register through the round-robin logic, to save a cycle of the
regularization loop; the partition port budget leaves room for it.

Field layouts:

============  =======  =================================================
Port          Bits     Field
============  =======  =================================================
disp_data     41:32    Point ``32c + r``
              31:20    Raw dz
              19:10    Raw dx
              9:0      Quality
center_data   21:17    Column ``c``
              16:12    Row ``r``
              11:5     ``oz``, two's complement
              4:0      ``ox``, two's complement
============  =======  =================================================

A tile reaches the partition as its header beat followed by its data beats,
the last with ``tile_last``. Configuration beats have ``tile_config`` and
``tile_last`` set and carry a register index in ``tile_data[63:60]``:

=====  =======  ========================================
Index  Bits     Field
=====  =======  ========================================
0      1:0      Partition index ``k``
       13:8     Columns ``C`` (1 to 32, or 0)
       21:16    Rows ``R``
       26:24    Session
       28       Stress mode
       31:30    Frame number, low two bits
1      11:0     ``z0``
       25:16    ``x0``
       39:32    ``sz``
       47:40    ``sx``
=====  =======  ========================================

A configuration beat with any other index is accepted and ignored. At a
frame start the top sends both beats to every partition and pulses
``frame_start`` once both have transferred. A partition applies every
configuration beat that it has accepted before it acts on ``frame_start``.
A partition that owns no point pulses ``frame_done`` soon after.


Memory self-test
================

A rising edge of ``mbist_start`` starts the memory self-test of both levels
(specification, section "Memory self-test"). The tester keeps
``mbist_start`` low from before ``rst_n`` rises until the fourth rising edge
of ``core_clk`` after it, since a start that is high when the reset ends
starts nothing. The core logic enters reset at the third rising edge of
``core_clk`` after ``mbist_start`` rises (the fourth if the synchronizer
misses the first): a transfer can still be taken at that edge and none
after it. From then until the next ``rst_n`` it is held in reset, so no
port accepts or offers a transfer and every output of the core interfaces
stands at its reset value. ``mbist_done`` rises 10,253
rising edges of ``core_clk`` after ``mbist_start`` rises (10,254 if the
synchronizer misses the first) and stays high, with ``mbist_fail``, until
``rst_n`` or the next start. A rising edge during a test is ignored, and
``rst_n`` aborts the test. The memories' contents are lost, so ``rst_n``
must follow before frames are processed again.

At a partition ``mbist_start`` is synchronous to ``core_clk``, and the
partition starts on its rising edge in the same way.


Scan test
=========

The block is tested through its 20 scan chains (specification, section
"Manufacturing test of the logic"). Every tester cycle is 40 ns long. The
tester changes its inputs at 0 ns, compares ``scan_out`` and the measured
outputs at 15 ns, and drives ``core_clk`` and ``iq_clk`` high from 20 ns to
30 ns. A value is therefore read before the edge that changes it: the
first bit of an unload, which the last flop of a chain holds after the
capture, is compared at 15 ns of the first shift cycle, and the outputs of
a capture cycle before its pulse.

================  ==========  =========  ==========================================
Port              Chain test  Shift      Capture
================  ==========  =========  ==========================================
rst_n, iq_rst_n   1           1          1 (low for one cycle in the reset pattern)
test_mode         1           1          1
scan_en           1           1          0
mbist_start       0           0          0
scan_in           0011...     load data  don't care
other inputs      don't care  held       forced by the pattern
outputs           \-          \-         measured before the capture pulse
core_clk, iq_clk  25 MHz      25 MHz     one pulse each, in the same cycle
================  ==========  =========  ==========================================

The reset pattern loads the chains, lowers ``scan_en``, holds both resets
low for one cycle with no clock pulse and unloads, so that each flop's
reset is tested. ``test_mode`` changes only while both resets are asserted (specification,
section "Clocks, resets and modes"), and the resets are released at 0 ns
of a cycle, away from the clock edges. Chain ``j`` of partition ``k`` runs from ``scan_in[4k+j]`` to
``scan_out[4k+j]``; chains 16 to 18 are the top's core chains and 19 its
I/Q chain. The chip applies the top's patterns, which test the whole block
from its ports. A partition's patterns force and measure the partition's
own ports, which in the block are wired to the top's flops, so the four
partitions can take them at once (the same data into ``scan_in[4k+j]``
for every ``k``, each ``scan_out[4k+j]`` compared) only with the top's
chains loaded so that those flops hold the forced values. Note that the
partition's ``mbist_start`` comes from a top flop that holds its inverse.
Bits that a pattern cannot predict are marked X and are not compared.


Resets
======

=================  ==============================================================
Reset              Effect
=================  ==============================================================
rst_n alone        Every core flop of the top and the partitions is cleared at
                   once: no request, no record, ``s_axis_tready`` low, registers
                   and drop count 0, previous-valid clear, no packet open. The
                   I/Q path runs on undisturbed. A frame in progress is lost,
                   and its partial results are not sent. Records that wait in
                   the output FIFO or the output register (up to ten) are lost
                   too, a finished frame's status record included.
iq_rst_n alone     Both I/Q stages are cleared and ``iq_out_data`` is 0 until
                   new data has passed. The core runs on undisturbed.
Both               Each domain as above.
=================  ==============================================================

The minimum length of ``rst_n`` is 4 ``core_clk`` cycles and that of
``iq_rst_n`` 4 ``iq_clk`` cycles, which clears each domain's two-flop
synchronizer and every valid/ready pair behind it. Each reset is released
through its synchronizer, so the domain leaves reset on the second rising
edge after the port rises. No port accepts a transfer while the logic behind
it is in reset: every ready is cleared by the reset and rises on the first
edge after the release. A transfer offered in the first cycle after a reset
ends is therefore held by its valid until the ready rises, and is not lost.
The I/Q bus has no handshake: the first sample that stage 1 captures is the
one present at the third rising edge of ``iq_clk`` after ``iq_rst_n`` rises,
and it appears on ``iq_out_data`` after the next edge.
No data crosses between the clocks, so there is no transfer between clocks
for a reset to cut. SRAM contents are not cleared. A word that was never
written is read only by a stress-mode read or a prefetch while previous-valid
is clear, and that data is discarded.


Where requests meet
===================

==========================================  ==================================================
Resource                                    Outcome
==========================================  ==================================================
Four partitions' tile requests              Round robin from the partition after the last
                                            winner; one request a cycle at most; a search
                                            request waits until an output FIFO entry can be
                                            reserved for its result. The output register is
                                            a two-entry skid buffer, so up to ten records
                                            wait while ``m_axis_tready`` is low
Partitions' results at the regularizer      ``disp_ready`` granted round robin, to one
                                            partition a cycle; every result has its entry
Results and the status record in the FIFO   The status record enters after the frame's last
                                            result, and the next frame starts only after
                                            it, so it is always the frame's last beat
Configuration beats and tiles on a          Configuration beats go only at frame start, when
partition's tile port                       no request is outstanding
Kernel strip port                           Sample window reads at fixed cycles; loader
                                            writes wait for a free cycle
Search tile                                 Port A writes only the free half, port B reads
                                            only the half in use; never the same half
Running-sum SRAM                            Write of a pass's sums first, then the normalizer's
                                            reads of those lags
Correlation map                             The peak finder's four reads of point p come
                                            before the normalizer's first write of p+1
Current track store                         Regularizer writes, one point each; two points of
                                            a word are written apart with the bit mask
Previous track store                        Prefetch reads only
Swap against late writes                    The swap waits for the frame's last write
START during a frame                        Held, and starts the next frame at the end of this
                                            one; further STARTs are not counted
Drop count and the status record            The record carries the count as it stands when the
                                            record enters the output FIFO. It holds the counts
                                            of every beat accepted before the frame's START
                                            beat; for a beat accepted after that beat, whether
                                            its count is in this record or a later one is free
Configuration write during a frame          Goes to the shadow copy, active at the next start
==========================================  ==================================================

===================================
Scan shift and four-state runs
===================================

Two short simulations of our own cover what the sign-off leaves out: a scan
shift through every chain of the placed netlists, and a four-state run of
the top from X through the minimum resets. ``make scan-shift`` and ``make
four-state`` run them on the placed netlists. ``CHECK_PARTITION_NETLIST``
and ``CHECK_TOP_NETLIST`` point them at a later netlist. Both ran in the
simulator with the kit's cell and SRAM models, without specify blocks.
``make scan-shift-rejects`` and ``make four-state-rejects`` show each check
rejecting a bad input.

Scan shift
==========

The script first traces every chain in the netlist, from ``scan_out[i]``
back through buffers and inverters to ``scan_in[i]``, and counts its flops.
At the top it goes through each partition instance with the partition's own
traced chain. Every scan flop must be on exactly one chain. The testbench
then holds ``scan_en``, ``test_mode``, ``rst_n`` and ``iq_rst_n`` high, clocks
``core_clk`` and ``iq_clk`` at 25 MHz, and shifts a pseudo-random sequence,
a different one on each chain, for the longest chain plus 256 cycles. The
first output window that matches the start of the input gives a chain's
length, and the rest of the run must then match bit for bit with no X. The
length found in simulation must equal the traced flop count.

Every chain passed on the placed netlists:

=============  ===========  ======  ========  =========================
Level          Chains       Flops   Shift     Simulation (script)
=============  ===========  ======  ========  =========================
ste_partition  0, 1, 2, 3   1,046,  1,302     0.3 s (0.9 s)
                            1,046,  cycles
                            1,046,
                            1,043
ste_top        0 to 15      as the  1,302     0.9 s (2.6 s)
               16, 17, 18   887,    cycles
                            887,
                            886
               19 (I/Q)     257
=============  ===========  ======  ========  =========================

The partition has 4,181 scan flops, all on its four chains, and the top
2,917 of its own, 2,660 on ``core_clk`` and 257 on ``iq_clk``. The flops
left plain are the first stages of the reset synchronizers (one in the
partition, two at the top). The longest chain is a partition chain of
1,046 flops, so a full load takes 41.8 us at 25 MHz.

Note that the partition's chains 0, 1 and 2 pass through 2, 28 and 36
inverters. These are inverter pairs that repair put in as buffers, so no
chain inverts, but a trace that counted only buffers would have stopped on
them.

Four-state run after reset
==========================

The testbench starts ``ste_top`` from X with every input at a known value,
``scan_en`` and ``test_mode`` at 0 and the clocks at 118 MHz and 100 MHz.
It holds ``rst_n`` and ``iq_rst_n`` low for 4 rising edges of their own
clock, which is the minimum in the interface description (section Resets).
From the second edge after each release it checks every cycle that
``req_valid``, ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are
never X or Z, and ``req_data`` and ``m_axis_tdata`` while their valid is
high. On ``iq_clk`` it checks ``iq_out_data`` in the same way, with a known
pattern on ``iq_in_data``.

An idle design would leave the SRAMs unread, so the run also configures a
2 x 2 frame, starts it and answers every request with a tile of known
pseudo-random data. The frame ends with its status record at cycle 3,050,
so the run is 5,000 ``core_clk`` cycles rather than a few hundred, and it
fails if no status record comes. This is needed because an X control
register can stall the RTL without any X output (see below).

=========  ===============  ========  =======  ==============  ====
Run        Cycles checked   Requests  Records  Status record   Time
           (core / I/Q)
=========  ===============  ========  =======  ==============  ====
RTL        4,994 / 4,231    8         5        cycle 3,050     0.3 s
1_synth    4,994 / 4,231    8         5        cycle 3,050     0.6 s
5_place    4,994 / 4,231    8         5        cycle 3,050     0.7 s
=========  ===============  ========  =======  ==============  ====

No output was unknown in any run. All three gave the same requests and
records, with the status record on the same cycle, although every SRAM
started unknown.

Rejected inputs
===============

Each bad input is made at run time in ``build/own_checks``. The RTL cases
are described in ``tests/cases``, and each one must match its source line
exactly once, so that a change to the RTL cannot quietly turn a bad case
into a good one.

=====================================  ==============================================
Bad input                              Result
=====================================  ==============================================
Partition netlist, ``SCD`` of flop     Chain 2 fails. The trace reports an open pin
500 of chain 2 left open               behind ``u_window.stage_q[63]``, and the shift
                                       shows X on ``scan_out[2]`` to the end
Partition netlist, flop 700 of chain   The chain shifts as 1,045 flops and matches
1 fed from the input of flop 699       its trace, but 1 scan flop of 4,181 is on no
                                       chain, so the check fails
RTL, output FIFO count without reset   ``m_axis_tvalid`` is X from cycle 9 on, 4,992
                                       unknown outputs, no records
RTL, request arbiter's round-robin     No X output, but no request and no status
pointer without reset                  record, so the check fails
=====================================  ==============================================

The scan lines read::

  scan: chain 2: reaches an open pin or a constant behind u_window.stage_q[63]$_DFFE_PP0P_; shift: X or Z on scan_out until cycle 4096 of 4096
  scan: 1 scan flops of 4181 on no chain, first u_lanes.g_lane[5].u_lane.sum[12]$_DFF_PP0_

The arbiter case shows the limit of a four-state RTL run. The pointer is X,
so the winner index is X, and the ``if`` on it takes its else branch, so no
request is ever raised and every output stays known. The same pointer with
its reset pin tied high in the placed top netlist gives X on ``req_valid``
from cycle 52. The frame check is what catches it in the RTL.

Not checked
===========

The cells run with zero delay, so neither run covers hold in the shift path
or the reset release timing. Capture cycles (``scan_en`` low with
``test_mode`` high) are not simulated. The four-state run covers one small
frame, with every ready held high, and no stress mode.

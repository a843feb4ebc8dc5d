============================
Partition port buffers
============================

The first routed partition met timing at both corners, but the sign-off's
electrical group failed on its ports::

  FAIL  electrical   18 of 19 items passed, 50 s
          fail port_buffers: 165 ports meet logic with no buffer or pad between: center_data[0], center_data[10], center_data[11], center_data[19], center_data[1] and 160 more

The sign-off asks for a buffer at each port that switches. The placement
stage buffers only the wide nets (``scan_en``, the reset and the sample
window's broadcast), so most inputs went straight into logic and most
outputs came straight from flops.

The clock tree stage now runs ``buffer_ports`` on inputs and outputs ahead
of the tree, and legalizes the new cells. It put 90 buffers on inputs and
81 on outputs. ``core_clk`` is left to the tree, and ``test_mode``, which
is held by case analysis, still drives the reset bypass mux directly. Nine
bits of ``center_data`` (12 to 18, 20 and 21) drive nothing in the
partition.

=====================  =================  ==================
Figure                 Without            With port buffers
=====================  =================  ==================
port_buffers           165 ports fail     pass
Setup, sign-off        0.707 ns           0.823 ns
Hold, sign-off         0.027 ns           0.079 ns
Cell area              499,902 um2        500,461 um2
=====================  =================  ==================

Hold improved because the input buffers add delay ahead of the flops that
take ports with a zero minimum input delay.

===================================
Where the power goes: release 2.0
===================================

Release 2.0's routed partition and top were measured in the sustained
workload before any change for release 3.0. The command was::

    make power-baseline POWER_BASELINE=<build of release 2.0's levels>

It runs the virus power check's script on the given final netlists and
parasitics (``test=virus`` and ``test=workload`` at gate level, 8.0 ns,
typical corner) and then ``scripts/power_breakdown.py`` on the workload's
activity. The build given was that of release 2.1's record run (commit
9c1675d), whose partition and top come from the same RTL, constraints and
flow as release 2.0's commit 9859859 (no file under ``rtl/``,
``constraints/`` or ``flow/`` differs between the two) and whose hand-off
files equalled release 2.0's. Without ``POWER_BASELINE`` make builds the
two levels from 9859859 first. The bench was the locked one at commit
3ade575, in release 2.1's form. The run took 13.8 minutes.

The totals equal those of release 2.0's run of record::

    virus power: workload: total 184.85 mW (internal 134.68, switching 50.14, leakage 0.032;
                 sequential 97.61, combinational 34.89, clock 41.92, macro 10.43)
    virus power: PASS: virus 263.07 mW, workload 184.85 mW, ratio 1.42

How it is counted
=================

Every leaf cell of the flat hierarchy is counted once, from OpenSTA's power
of each instance. A register's power is split by a second report of the
registers alone, in which every register pin but the clock is held still
(density 0, with the duty of the run): what remains is the power of the
clock pins, and the rest is the registers' data. Cells on the clock
network, traced from the clock ports through buffers, inverters and gates,
are the clock buffers and gates. A cell whose name carries a unit belongs
to that unit; logic that synthesis named only by number takes the unit of
the cells that it feeds, or else of its driver. Partition rows add up the
four partitions.

Each register group is a register of the RTL, all its bits and all four
partitions' copies. Its clock share is the share of cycles in which its
clock runs. Its load share is given by its busiest bit: the share of cycles
in which that bit changes. A group loads at least that often, so the
"idle" power (clock-pin power in clocked cycles in which the busiest bit
holds) is an upper bound of what a gate on its load condition saves.

By unit and class (mW)
======================

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 12 12 8 8

   * - Level
     - Unit
     - Register clock pins
     - Register data
     - Clock buffers and gates
     - Combinational
     - SRAMs
     - Total
   * - partition
     - running-sum unit
     - 12.41
     - 14.40
     -
     - 9.92
     -
     - 36.73
   * - partition
     - clock tree
     -
     -
     - 35.08
     -
     -
     - 35.08
   * - partition
     - lane array
     - 7.91
     - 8.97
     -
     - 11.66
     -
     - 28.53
   * - partition
     - tile loader and sample window
     - 14.62
     - 4.02
     -
     - 2.38
     -
     - 21.01
   * - partition
     - normalizer
     - 9.68
     - 2.68
     -
     - 6.75
     -
     - 19.11
   * - partition
     - search tile SRAM and its read register
     - 0.54
     - 0.42
     -
     - 0.12
     - 5.97
     - 7.05
   * - top
     - clock tree
     -
     -
     - 6.84
     -
     -
     - 6.84
   * - top
     - I/Q pass-through
     - 0.85
     - 1.24
     -
     - 2.75
     -
     - 4.84
   * - partition
     - running sums SRAM and its read register
     - 0.65
     - 0.14
     -
     - 0.21
     - 3.09
     - 4.09
   * - top
     - packet parser
     - 3.29
     - 0.26
     -
     - 0.50
     -
     - 4.06
   * - top
     - regularizer
     - 3.94
     - 0.01
     -
     - 0.02
     -
     - 3.97
   * - partition
     - control
     - 2.95
     - 0.08
     -
     - 0.23
     -
     - 3.26
   * - top
     - output FIFO
     - 2.71
     -
     -
     - 0.01
     -
     - 2.72
   * - partition
     - peak finder
     - 1.70
     - 0.03
     -
     - 0.11
     -
     - 1.85
   * - partition
     - kernel strip SRAM and its read register
     - 0.54
     - 0.17
     -
     - 0.15
     - 0.96
     - 1.81
   * - top
     - tile-request arbiter
     - 1.77
     -
     -
     -
     -
     - 1.78
   * - partition
     - correlation map SRAM and its read register
     - 0.29
     -
     -
     - 0.03
     - 0.41
     - 0.73
   * - partition
     - spare cells and port registers
     - 0.57
     -
     -
     -
     -
     - 0.57
   * - top
     - track stores A and B (macros and read registers)
     - 0.45
     -
     -
     -
     - 0.01
     - 0.45
   * - top
     - configuration
     - 0.22
     -
     -
     -
     -
     - 0.22
   * - top
     - spare cells and port buffers
     - 0.09
     -
     -
     - 0.05
     -
     - 0.14
   * - all
     -
     - 65.17
     - 32.44
     - 41.92
     - 34.89
     - 10.43
     - 184.86

The track-store control has no register of its own left after synthesis
and draws under 0.01 mW. Blank cells are under 0.01 mW.

Clock trees
===========

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 14 14

   * - Level
     - Clock
     - Part
     - Power (mW)
     - Cells
   * - partition (4)
     - core_clk
     - buffers
     - 34.28
     - 6,552
   * - partition (4)
     - core_clk
     - gates
     - 0.80
     - 228
   * - partition (4)
     - core_clk
     - register clock pins
     - 51.85
     -
   * - top
     - core_clk
     - buffers
     - 6.01
     - 939
   * - top
     - core_clk
     - gates
     - 0.01
     - 5
   * - top
     - core_clk
     - register clock pins
     - 12.47
     -
   * - top
     - iq_clk
     - buffers
     - 0.82
     - 57
   * - top
     - iq_clk
     - register clock pins
     - 0.86
     -

A partition's tree has 1,638 buffers for about 4,230 sinks. Its leaf nets
carry 3 or 4 registers on average (82 leaves with one, 209 with two, 446
with three, 366 with four, 176 with five or more), though the kit's fanout
limit allows 8, because the sink clusters were bounded at 50 um.

Register groups
===============

The 30 groups with the most idle clock-pin power, of 348 (``clock`` and
``busiest`` are shares of cycles, powers in mW; "mux" marks a hold that
synthesis built as a feedback multiplexer, "gated" a register already
behind a gate)::

  level     register                                          bits  clock  busiest  clk mW  data mW  idle mW
  partition u_window.stage_q                                   736  0.957   0.0685    2.86     0.51     2.66 mux gated
  partition u_running_sum.g_lane[*].squares_q                 1144  0.957   0.5034    4.37     3.24     2.07 - gated
  partition u_lanes.g_lane[*].u_lane.acc_q                    1144  0.957   0.5290    4.39     3.22     1.96 - gated
  partition u_running_sum.g_lane[*].square_q                  832  0.957   0.4938    3.25     3.12     1.57 - gated
  partition u_lanes.g_lane[*].u_lane.product_q                 832  0.957   0.4846    3.18     3.33     1.57 - gated
  top       u_output_fifo.entry_q                              352  1.000   0.0004    1.55     0.00     1.55 mux
  partition u_tile_skid.skid_data_q                            268  1.000   0.0030    1.25     0.01     1.25 mux
  partition u_window.window_q                                  640  0.957   0.5019    2.57     2.93     1.22 - gated
  top       u_parser.entry_word_q                              240  1.000   0.0009    1.17     0.00     1.17 mux
  partition u_tile_skid.main_data_q                            268  1.000   0.0325    1.11     0.09     1.07 mux
  top       u_parser.tile_data_q                               256  1.000   0.0325    1.05     0.08     1.01 mux
  partition u_running_sum.g_lane[*].sum_q                      728  0.957   0.6512    2.77     2.01     0.89 - gated
  partition u_running_sum.g_lane[*].value_q                    416  0.957   0.5018    1.56     1.76     0.74 - gated
  partition u_peak.disp_data                                   168  1.000   0.0008    0.73     0.00     0.73 mux
  top       u_regularizer.capture_q                            168  1.000   0.0008    0.73     0.00     0.73 mux
  top       u_request_arbiter.gen_input[*].u_skid.skid_data_q  120  1.000   0.0000    0.64     0.00     0.64 mux
  partition u_sums.read_data                                   152  1.000   0.0970    0.63     0.13     0.57 mux
  partition u_loader.treq_data                                 120  1.000   0.0016    0.56     0.00     0.56 mux
  top       u_request_arbiter.gen_input[*].u_skid.main_data_q  120  1.000   0.0016    0.56     0.00     0.56 mux
  partition u_normalizer.div_den_q                             128  0.957   0.0504    0.51     0.10     0.48 mux gated
  top       u_output_fifo.gated_q                               88  1.000   0.0000    0.47     0.00     0.47 mux
  partition u_loader.entry_axial_q                              96  1.000   0.0007    0.46     0.00     0.46 mux
  partition u_normalizer.kernel_variance_q                     112  0.957   0.0006    0.46     0.01     0.46 mux gated
  top       u_regularizer.next_z_q                              96  1.000   0.0002    0.45     0.00     0.45 mux
  partition u_kernel_strip.read_data                           128  1.000   0.1318    0.52     0.15     0.45 mux
  top       u_regularizer.neighbour_z_q                         96  1.000   0.0003    0.45     0.00     0.45 mux
  partition u_loader.center_q                                   96  1.000   0.0002    0.44     0.00     0.44 mux
  partition u_window.kernel_word_q                             128  0.957   0.1318    0.50     0.16     0.43 mux gated
  partition u_normalizer.cov_q                                 120  0.957   0.0961    0.47     0.12     0.42 mux gated
  partition u_normalizer.cov_abs_q                             112  0.957   0.0957    0.42     0.08     0.42 mux gated

Of 19,768 register bits, 7,688 in the normalizer, loader, sample window,
skid buffers, control, peak finder, SRAM read registers, regularizer,
parser, output FIFO, arbiter and track stores change in under a quarter of
their clocked cycles and draw 31.9 mW in the cycles in which they hold. The
lanes' and running sums' products, sums and squares change in about half
the cycles on a clock that runs in 96% of them. The coarse gates of the
normalizer, sample window, lanes and running sums are open in 96% of the
cycles.

SRAMs
=====

Shares of cycles with each pin high, the same in every partition::

  u_kernel_strip.u_macro   0.240 mW  A_MEN 0.252 A_WEN 0.013 A_REN 0.239
  u_map.u_macro            0.102 mW  A_MEN 0.190 A_WEN 0.187 A_REN 0.003
  u_search_tile.u_macro    1.493 mW  A_MEN 0.106 A_WEN 0.106 A_REN 0.000 B_MEN 0.658 B_WEN 0.000 B_REN 0.658
  u_sums.u_macro           0.772 mW  A_MEN 0.374 A_WEN 0.187 A_REN 0.187
  u_track_store.u_store_a  0.003 mW  A_MEN 0.003 A_WEN 0.002 A_REN 0.002
  u_track_store.u_store_b  0.003 mW  A_MEN 0.003 A_WEN 0.002 A_REN 0.002

Every macro's enable duty equals its write duty plus its read duty, so no
cycle enables a macro without an access. Whether each read's data is used
was not measured.

Not measured
============

A group's exact load share (cycles in which any bit changes) is not
counted: the busiest bit gives a lower bound. The SRAMs' read consumption
is not measured. The split of a register's power assumes that its clock pin
draws the same with its data held as in the run, which is how the Liberty
tables define it.

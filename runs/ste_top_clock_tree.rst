=================
Top core_clk tree
=================

core_clk reaches 2,667 sinks at the top: its own registers and clock gates,
the two track stores and the ``core_clk`` pins of the four partitions. In
the back-end trial the tree builder's summary gave latencies of 0.94 to
2.52 ns, 1.58 ns of skew, and ``report_clock_skew`` showed a setup skew of
1.73 ns from a spine register to ``u_partition_0/core_clk``. With the
routed partition's present views the summary gives 0.93 to 2.34 ns.

Cause
=====

The tree is balanced to the partitions' insertion delay, and only the
reports left that delay out. Each partition's timing view carries its own
tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``,
at the slow corner 1.17 and 1.36 ns and at the fast one 0.47 and 0.55 ns
(at a clock slew of 20 to 40 ps). The builder takes these into account: it
brings the top's registers and the stores to about 2.3 ns at the slow
corner and the partition pins to about 0.93 ns, which with 1.36 ns inside
is the same arrival. The summary and the default skew report count a
partition's clock pin as a register at the pin, so they give the whole
insertion delay as skew.

No partition pin is a plain leaf, and the stores do not share a tree of
their own. Each hangs on its own leaf buffer of the main tree, at 2.33 and
2.30 ns (slow) and 1.07 and 1.06 ns (fast) at ``A_CLK``.

Fix
===

The tree itself is unchanged. The clock-tree stage reports skew with
``report_clock_skew -include_internal_latency``, and the clock-tree and
finish stages print the latency of each clock at each corner with the
models' insertion delay, from ``report_clock_latency
-include_internal_latency``. The earliest sink is then a partition's
earliest register (pin plus the minimum path), and the latest a register
of the top. At the partition these lines count the SRAMs' own clock paths
too.

Results
=======

The finished top, with routed parasitics:

=========  ======  =======================  ========
Clock      Corner  Latency                  Skew
=========  ======  =======================  ========
core_clk   slow    1.945 to 2.418 ns        0.473 ns
core_clk   fast    0.770 to 0.948 ns        0.178 ns
iq_clk     slow    1.158 to 1.341 ns        0.183 ns
iq_clk     fast    0.495 to 0.572 ns        0.077 ns
=========  ======  =======================  ========

At the slow corner 0.19 ns of the core_clk spread lies inside the
partitions, between their minimum and maximum clock paths. The whole range
is 0.473 ns, so no register can lie further than that from the mean, which
keeps inside the 500 ps that the sign-off allows with macros. From the middle of
the range it is 0.237 ns either way, which would also keep inside 3% of the
period (254 ps) if the mean fell there. The tree's
own skew bound is 0.15 ns, and the builder reported 96 ps with 69 ps more
expected from routing. A bound of 0.10 ns gave 80 ps, but the span with the
partitions' insertion stayed at 0.376 ns (against 0.381 ns) and setup after
the tree fell from 0.265 to 0.134 ns, so 0.15 ns was kept.

Not checked
===========

The sign-off's clocks group, which judges the port-skew window, was not
run. The figures above are the router's timer.

===============================
Synthesis of both levels
===============================

Both levels were synthesized with ``make synth-ste_partition`` and ``make
synth-ste_top`` from the RTL as it stood when the partition first landed,
with every register kept under its own name and polarity. The partition
is synthesized as a hardened block. The top holds the four partitions as
black boxes, so its figures leave them out.

Logic cells are all cells but macros and black boxes. Buffers are
``sg13g2_buf_*``; inverters count as logic.

=============  ===========  ===============  =======  =========  ==============  ===========
Level          Logic cells  Without buffers  Buffers  Registers  Logic area um2  Macros
=============  ===========  ===============  =======  =========  ==============  ===========
ste_partition  24,339       23,148           1,191    4,164      395,628         4 SRAMs
ste_top        13,923       13,219           704      2,919      240,040         2 SRAMs,
                                                                                 4 partitions
=============  ===========  ===============  =======  =========  ==============  ===========

The locked plans are 36,000 cells for the partition and 24,000 for the top,
so both have room for scan, the clock tree and repair.

The synthesis estimate meets the 8.474 ns clock in both levels, with
0.03 ns to spare in the partition and 0.09 ns in the top. The partition's
latest path runs from the control unit's partition index to the loader's
lateral coordinate register. The synthesis log lines are kept in the tools'
log excerpts.

The partition keeps its 57 instantiated clock gates and the top its 5. Each
run took about 5 s on 4 threads.

Both SDC sets were read without a failing line. They were also run through
the sign-off's early checks (sdc, constrained, exceptions) from a scratch
configuration outside the repository: the partition on its placed DEF and
the top on its netlist, in both modes. Both passed once the configurations
named the port budgets that the SDCs use, which the locked limits leave to
the project:

* partition, every port: ``[0, 5]`` ns in ``func`` and ``[0, 10]`` ns in
  ``shift``, driver ``sg13g2_buf_4``, load 15 fF;
* top: ``scan_*`` at ``[0, 4.2]`` ns in ``func``.

Without these entries the sdc check fails on every partition port and on
the top's scan ports to the partitions.

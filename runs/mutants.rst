===================
Mutants and coverage
===================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic from the RTL, and the bench must catch 26 and 14 of
them. The first draw, on the bench as it first passed, caught 28 of 30 and
15 of 20, with coverage above 90% of lines and branches.

Each survivor was then worked through against the RTL and the ports of
``ste_top``. Two were observable and got new bench cases; five change
nothing that the specification lets a port show, and remain survivors.

====  =============================================  ====================================================
No.   Mutant                                         Outcome
====  =============================================  ====================================================
20    Reset bypass stuck at 0 in test mode           Caught: ``test=reset_iq`` now runs frames with
      (``ste_reset_sync``)                           ``test_mode`` high, and the partition stays in reset
111   Parser forwards a data beat that equals an     Caught: ``test=errors`` sends tile data that looks
      outstanding request word                       like request words; a wrong record follows
1     ``search_read`` stuck at 1 in the sample       Survives. The extra port-B reads land in a staging
      window                                         word that feeds only an idle, clock-gated lane
93    Bit 2 of the search sequence stuck at 0 on a   Survives. It changes only the order of a partition's
      restart in the tile loader                     requests when the kernel prefetch lags, and the
                                                     specification leaves that order free. Argued, not
                                                     simulated with a slow source
95    ``stage_valid_q[3]`` stuck at 1 in the         Survives. ``cov_mantissa_q`` is a function of a
      normalizer                                     register that changes one edge earlier, so it holds
                                                     the same value in every reachable state
99    ``~treq_valid`` inverted in the loader's load  Survives. It differs only while ``treq_ready`` is low
      enable                                         with an entry pending, which two outstanding requests
                                                     already rule out
103   ``lag_valid`` stuck at 1 in the normalizer's   Survives. It only keeps a clock gate open; every
      busy signal                                    register behind it reloads its own value
====  =============================================  ====================================================

After the new cases the draw stands at 29 of 30 and 16 of 20, and coverage
still passes. The run took 11 minutes on 4 cores (``signoff run
signoff/ste_top.toml --only mutants,coverage``).

Partition draw
==============

The partition's own sign-off draws 30 mutants over all of its modules and 20
in control logic, and tests them with the same bench, inside ``ste_top``. The
mutated module stands in all four partition instances, but each case below
shows the mutant in partition 0 (columns 0, 4, 8, ...) on its own. The first
draw caught 22 of 30, below the bar of 26, and 18 of 20 in control logic. Four
of the first draw were proved equivalent and two set aside.

Three cases were added, inside the existing runs:

* ``test=patterns`` has a fourth frame of 8 by 3 points. Columns 0, 1 and 5
  hold a speckle of a few grey levels (a standard deviation from about 1.5 to
  12 levels, growing with depth) under a sub-sample shift and noise of one
  level, so many of their covariances stay below 2^16 and many mantissa
  products below 2^25. Column 4 is flat at 128 except for one row of eight samples that sums
  to zero. It is the last row of each kernel, and it sits 3 samples deeper and
  1 sample further in the search frame. The window one axial lag above the
  match is then flat, and the match gives r2 = 16384.
* ``test=grid`` ends with a frame of 18 columns by 2 rows. Partition 0 owns 5
  columns, so its third column pair has only column 16.

====  ===============================================  ======================================================
No.   Mutant                                           Outcome
====  ===============================================  ======================================================
20    ``cov_abs_q[19]`` stuck at 1 in the covariance   Caught by ``test=patterns``. The covariance is shifted
      shift of the normalizer                          by at least 4, and the faint speckle of column 0 (a
                                                       covariance below 2^16) loses mantissa bits, so point
                                                       (0, 0) comes out with quality 202 where 203 is due
33    Bit 0 of the leading-zero count inverted for a   Caught by ``test=patterns``. Products below 2^25 are
      product whose top bit is bit 24                  misaligned by one, so point (0, 0) of the faint
                                                       speckle gives dz 59 where 45 is due
24    ``pair_q[1]`` of the kernel cursor stuck at 0    Caught by ``test=grid``. With 5 columns owned, the
                                                       kernel cursor takes column 20 as the partner of
                                                       column 16 and asks for a kernel at lateral 42 that no
                                                       point has
93    ``stage_valid_q[2]`` inverted as the enable of   Caught by ``test=patterns``. The zero flag of each lag
      ``cov_zero_q`` (control draw)                    is then that of the lag before it. The flat window
                                                       above the match in column 4 zeroes the match, and
                                                       point (4, 0) gives quality 0 where 1023 is due
6     Bit 1 of the constant 24 inverted in the         Not observable. Lane 12 of the second pass also writes
      running-sum write limit                          axial lag 25, which is lag 0 of the next column (or an
                                                       unused word after column 8). The next slot always
                                                       normalizes that column's first pass, and writes lag 0
                                                       in cycle 1 before reading it in cycle 2
16    ``|stage_valid_q`` stuck at 1 in the             Not observable. It keeps the normalizer's clock on
      normalizer's busy signal                         while idle. Only ``product_q`` then changes, and every
                                                       use of it is preceded by a busy cycle that reloads it
30    ``~treq_valid`` stuck at 0 in the loader's       Not observable. The load differs only while
      request load enable                              ``treq_ready`` is low with no request held. The
                                                       arbiter's ready is low only when its skid buffer holds
                                                       two requests of the partition, and the partition never
                                                       has more than two entries, so none is then pending
34    ``spacing_x[3]`` inverted on the hold path of    Not observable. It acts only on a configuration beat
      the configuration register                       whose index is neither 0 nor 1, and the top sends
                                                       every partition beats of index 0 and 1 only
35    ``search_seq_q`` loses its reset                 Not observable. The counter is read only while
                                                       ``frame_active`` is high, and the restart that raises
                                                       ``frame_active`` clears it in the same cycle
101   The ``lag_valid && lag_last`` match stuck at 1   Not observable. ``offset_z_q`` then follows the lags
      for ``offset_z_q`` in the peak finder (control   of the next point while the peak finder is idle, but
      draw)                                            it is read only in the result state, and the last lag
                                                       of a point loads it with the same value either way
====  ===============================================  ======================================================

With the new cases the draw stands as follows (``signoff run
signoff/ste_partition.toml --only mutants``, 8 minutes on 3 cores):

===============  ========  =============  ============
Draw             Bar       First draw     New cases
===============  ========  =============  ============
All modules      26 of 30  22             25
Control logic    14 of 20  18             19
===============  ========  =============  ============

The partition therefore still fails its mutant check over all modules, at 25
of 30. The five survivors left there cannot be caught at the ports of
``ste_top``, because the top never presents the inputs that expose them. Two
of them would show at the partition's own ports: mutant 30 when
``treq_ready`` is low while no request waits, and mutant 34 after a
configuration beat of index 2 to 15. Mutants 6, 16 and 35 change no port of
the partition under any input sequence, but the proof did not settle them
within its time limit.

The nine runs still pass on the RTL with seeds 1, 2 and 3 in Verilator. The
sign-off's bench check passes, with 17.1 seconds of simulation for all runs
together (18.3 seconds before, on a busier machine). The fourth patterns
frame adds 66 us of simulated time and the 18-column grid frame 107 us, about
0.2 and 0.35 seconds.

The top's draw still passes with the new cases, at 29 of 30 and 16 of 20,
with the same survivors as before. Coverage reaches 99.7% of lines and 97.6%
of branches (``signoff run signoff/ste_top.toml --only mutants,coverage``, 14
minutes on 3 cores). The new cases were run in Verilator only, not in the
simulator.

Partition bench
===============

Mutants 30 and 34 need inputs that only the partition's own ports can
take, so we added a second bench of the partition, ``ste_partition_tb``,
which the partition's sign-off lists as an extra bench with seeds 1 and 2.
It acts as the top toward one partition. It sends the configuration beats of
index 0 and 1 with beats of other indexes around them (an odd number after
the second beat), pulses ``frame_start``, and sends the centers in the
partition's order. It answers every request with tiles cut from the model's
frames, in random order. ``disp_ready`` is granted as a one-cycle grant, and
``treq_ready`` is held low for long stretches, always over the first 64
cycles of a frame. Each run has three frames: 8 by 2 points with partition
index 0, 10 to 14 columns with another index (so one column runs alone), and
a frame in which the partition owns no point. It checks every request word
(tag sequence, session, frame bits, coordinates, each kernel and search tile
once and in point order, at most two outstanding), every raw result against
the model, and ``frame_done``. A run takes about 13,500 cycles, 0.06 s in
Verilator.

====  ==========================================  ======================================================
No.   Mutant                                      Outcome
====  ==========================================  ======================================================
30    ``~treq_valid`` stuck at 0 in the loader's  Caught by ``ste_partition_tb``, seed 1. With
      request load enable                         ``treq_ready`` low at frame start the first kernel
                                                  request never shows, where it is due within 24 cycles
34    ``spacing_x[3]`` inverted on the hold path  Caught by ``ste_partition_tb``, seed 1. The beat of
      of the configuration register               another index after the second beat changes the
                                                  lateral spacing, so the kernel request of column 4
                                                  asks for lateral 65 where 33 is due
====  ==========================================  ======================================================

Every other caught mutant is caught first by a run of ``ste_tb``. The
survivors are 6, 16 and 35 over all modules and 101 in control logic, as
argued above. The draw now stands as follows (``signoff run
signoff/ste_partition.toml --only mutants,coverage``, 16 minutes on 4 cores):

===============  ========  ==============  ========================
Draw             Bar       ``ste_tb``      With the partition bench
===============  ========  ==============  ========================
All modules      26 of 30  25              27
Control logic    14 of 20  19              19
===============  ========  ==============  ========================

Coverage still passes, at 99.5% of lines and 97.1% of branches from
``ste_tb`` alone. The sign-off notes that an extra bench does not count at a
release, where the draw over all modules stands at 25 of 30 (83.3%) and still
fails its bar. The partition bench also passes with seeds 3 to 40. It was run
in Verilator only, and its stress-mode frames (30% of frames) were not drawn by
seeds 1 and 2.

====================
Mutants and coverage
====================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic from the RTL, and the benches must catch 26 and 14 of
them. Each level has its own draw. The top's draw covers the partition's RTL
in all four instances, one instance a mutant, and is tested by the
top-level bench ``ste_tb``. The partition's draw is tested by the partition
bench ``ste_partition_tb``, and by ``ste_tb`` with the partition inside
``ste_top`` as an extra bench. A release counts only the first bench of each
level.

Each survivor below was first given the input that would show it at a
port. For mutants 30, 34, 93 and 99 that input is a condition of the loader
or the configuration port, and it was sought in extra simulations. For the
others the condition arises in every run (an idle cycle, every point, or a
reset in mid-frame), so the sign-off's own mutant runs already simulated
it. For mutants 6 and 35 a probe also checked the argument in those runs.
The tables say what remains argued from the RTL. None of the survivors was
proved equivalent by the sign-off's proof, which gives up after about a
minute on these modules.

Figures
=======

Until this round ``ste_tb`` was the partition's first bench and the
partition bench an extra one. The partition's draw then stood at 25 of 30
at a release (``signoff run signoff/ste_partition.toml --release``, 1521 s
for the mutants)::

  FAIL  mutants      1 of 2 items passed, 1521 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)

Two of its five survivors (30 and 34) need inputs that ``ste_top`` never
gives a partition, so no case in the top-level bench can catch them, and
the other three change no port. The partition bench was therefore made the
partition's first bench, with runs of its own for the virus, patterns,
grid, reset and errors (specification, section Verification). On its own,
with ``ste_tb`` left out, it catches 27 of 30 and 19 of 20, with 99.5% of
lines and 98.4% of branches (``signoff run`` of a copy of the partition's
configuration without the extra bench, ``--only
design,bench,mutants,coverage``, ``build/h_pbench/run1``)::

  PASS  coverage     3 of 3 items passed, 188 s
  PASS  mutants      2 of 2 items passed, 470 s

A first version of the bench also required ``scan_out`` to stay low, which
holds only in the RTL, since the flow stitches the chains. It failed every
gate-level run of the final netlist, and the check was taken out. No mutant
of the draw touches ``scan_out``.

The release run of record "Release 1.0" confirms both draws with the
first bench alone::

  all      90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 2 set aside)
  control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)
  SIGNOFF PASS ste_partition: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, faults

=========================  ========  ======================  ======================
Draw                       Bar       First bench ``ste_tb``  First bench
                                                             ``ste_partition_tb``
=========================  ========  ======================  ======================
Top, all modules           26 of 30  29                      (top unchanged) 29
Top, control logic         14 of 20  16                      (top unchanged) 16
Partition, all, release    26 of 30  25                      27
Partition, control,        14 of 20  19                      19
release
=========================  ========  ======================  ======================

Top draw
========

The draw at the start of this round had a new survivor, mutant 7, which no
run of the nine showed.

====  ================================================  =====================================================
No.   Mutant                                            Outcome
====  ================================================  =====================================================
7     ``last_lane[1]`` stuck at 0 in the normalizer's   Caught by ``test=patterns``. The point's last lag is
      last-lag flag (partition 1)                       flagged at L = 222, so the peak finder never sees
                                                        lags 223 and 224. The fifth patterns frame puts the
                                                        kernel itself at lag (12, 4), L = 224, and a noisy
                                                        copy at (0, 0). Point (1, 0) is due with quality 0
                                                        and comes out with quality 1017 from the copy
1     ``search_read`` stuck at 1 in the sample window   Argued. Port B then reads every cycle, always in the
                                                        half in use, and the extra words land in a staging
                                                        word that feeds only an idle, clock-gated lane
93    Bit 2 of ``search_seq_q`` stuck at 0 after a      Simulated, not caught. The count then wraps at 4, and
      search allocation (control, partition 0)          it differs only in the choice between a kernel and a
                                                        search request when the kernel of the next search
                                                        point has not been asked for yet. A probe on the
                                                        loader found that choice in none of the nine runs,
                                                        nor with partition 0's tiles delayed by 1,300 to
                                                        1,700 cycles: kernels are asked for ahead whenever
                                                        no search can be, so they never lag. The mutant
                                                        passed those runs too
95    ``stage_valid_q[3]`` stuck at 1 as the load of    Argued. ``cov_mantissa_q`` is a function of
      ``cov_mantissa_q`` (control)                      ``cov_abs_q``, which changes one edge earlier, so the
                                                        extra loads write the value it already holds
99    ``~treq_valid`` inverted in the loader's request  Simulated, not caught. It differs only while
      load (control, partition 2)                       ``treq_ready`` is low with an entry pending. A probe
                                                        counted no such cycle in any run, including
                                                        ``test=backpressure`` with ``req_ready`` at 50% and
                                                        with search tiles delayed by 400 to 800 cycles.
                                                        The arbiter's ready is low only while its skid
                                                        buffer holds two requests of the partition, and the
                                                        partition has only two entries
103   ``lag_valid`` stuck at 1 in the normalizer's      Argued. It only keeps the clock gate open; every
      busy signal (control)                             register behind it reloads its own value when idle
====  ================================================  =====================================================

Mutants 20 and 111 of the first draw were caught by the cases then added to
``test=reset_iq`` (frames with ``test_mode`` high) and ``test=errors`` (tile
data that equals outstanding request words).

Partition draw
==============

The mutated module stands in every partition that the bench drives. With
``ste_partition_tb`` as the first bench, the survivors of ``ste_tb`` alone
(30 and 34) are caught by the partition bench's own inputs, and the
survivors of the partition bench's first version (9, 10, 15, 20, 24, 33
and 93) by the runs ported from the top-level bench.

====  ===============================================  ======================================================
No.   Mutant                                           Outcome
====  ===============================================  ======================================================
30    ``~treq_valid`` stuck at 0 in the loader's       Caught by ``ste_partition_tb``. It needs
      request load                                     ``treq_ready`` low with no request held, which
                                                       ``ste_top`` never gives: the arbiter's ready is low only
                                                       while its skid buffer holds two requests of the
                                                       partition, and the partition has only two entries
34    ``spacing_x[3]`` inverted on the hold path of    Caught by ``ste_partition_tb``. It needs a
      the configuration register                       configuration beat of index 2 to 15. The parser builds
                                                       its two beats with the constant indexes 0 and 1
6     Bit 1 of the constant 24 inverted in the         Argued, with a probe. Lane 12 of the second pass also
      running-sum write limit                          writes axial lag 25, which is lag 0 of the next
                                                       lateral lag (or the unused word 225 after the last).
                                                       The next slot writes that lag in cycle 1 before the
                                                       normalizer reads it in cycle 2. Over the nine runs of
                                                       ``ste_tb`` a probe saw 14,807 reads of lag 0 of
                                                       lateral lags 1 to 8, each after a write later than
                                                       the extra one would be, and no read of word 225 or
                                                       above
16    ``|stage_valid_q`` stuck at 1 in the             Argued. It keeps the normalizer's clock on while
      normalizer's busy signal                         idle. Only ``product_q`` then changes, and every use
                                                       of it follows a busy cycle that reloads it
35    ``search_seq_q`` loses its reset                 Argued, with a probe. The count is read only while
                                                       ``frame_active`` is high, and the restart that raises
                                                       ``frame_active`` clears it in the same cycle. No
                                                       rise of ``frame_active`` without a restart was seen,
                                                       through the resets in mid-frame of the top-level
                                                       bench's reset runs
101   The ``lag_valid && lag_last`` match stuck at 1   Argued. ``offset_z_q`` then follows the lags of the
      for ``offset_z_q`` in the peak finder (control)  next point while the peak finder is idle, but it is
                                                       read only in the result state, and the last lag of a
                                                       point loads it with the same value either way. The
                                                       partition bench's errors run withholds the result
                                                       grant for 1,500 to 3,000 cycles, and an assertion in
                                                       the RTL holds the limit of two points in flight
====  ===============================================  ======================================================

Mutants 6, 16, 35 and 101 of this draw, and 1, 95 and 103 of the top's,
remain argued and not proved. Mutants 93 and 99 of the top's draw were
simulated with the inputs named above and not caught. The probes for 6,
30, 34, 35, 93 and 99 ran in a copy of the bench that reads the loader's
signals, which the sign-off's bench rules do not allow, so the copy was not
kept. They show that the condition did not arise in those runs, not that it
can never arise. The argument that it cannot is the one in the table.

Partition bench
===============

``ste_partition_tb`` acts as the top toward one partition. Its runs are
listed in the specification (section Verification). The random seeds send
the configuration beats of index 0 and 1 with beats of other indexes around
them, pulse ``frame_start``, send the centers in the partition's order, and
answer every request with tiles cut from the model's frames, in random
order, with ``treq_ready`` held low for long stretches. Every run checks
every request word, every raw result against the model, ``frame_done``,
the outputs during and after reset, and that data outputs hold while their
valid is low. All seven runs together take 2.3 seconds of RTL simulation
(419,000 cycles, most of them in ``test=patterns``).

Its weaknesses: the bench does not measure the SRAM accesses or the lanes'
activity of its virus run (``make virus-figures`` measures them for the
top's virus only), and the reset and errors runs present inputs that the
top never gives (a frame with one configuration beat, a grant withheld for
thousands of cycles), which the chip will not exercise.

Bench time and coverage
=======================

The nine runs of ``ste_tb`` pass (``signoff run signoff/ste_top.toml
--only design,bench``, ``build/h_bench/top_bench``), with 17.1 seconds of
simulation for all runs together. The fifth patterns frame adds about 1,600
cycles, under 0.1 seconds. The partition's bench check, with the extra bench,
also passes (``build/h_bench/part_bench``).

The top's part of the CI target (``--only lock,design,bench,mutants,coverage``,
``build/h_bench/top_ci``) passes in 810 seconds on 4 cores, with coverage at
99.7% of lines and 97.6% of branches. CI gives the sign-off 8 cores, where
it was not timed.

The gated-count change (release 1.1)
====================================

The changed top's configuration draws its mutants from the patched RTL and
runs the patched bench, whose ten runs include ``test=gated`` and a second
full-grid frame that counts 1,024 gated records. In the release 1.1 record
run (``build/signoff/ste_top-gated_count``) it caught 29 of 30 and 16 of 20
in control logic, with 99.7% of lines and 97.6% of branches covered. The
survivors are those of release 1.0's top (1, 93, 95, 99 and 103, in the
sample window, the loader and the normalizer), and none lies in the new
logic. The draw placed mutants 9, 15, 23 and 94 in the regularizer, the
output FIFO and the output word, and the bench caught all four. No mutant
of this draw landed on the counter itself.

A second draw of the changed top with another seed, made while the bench
was written, caught 25 of 30 (83%, under the 85% that the sign-off asks)
and 18 of 20. Its five survivors lie outside the change: a center skid
buffer, the sample window's reset, the tile loader, the track store's read
flag and the request arbiter's last grant. They are listed here as a
weakness of the bench, not tested further in this release. The bench
cannot see a lost clear of the counter at ``rst_n``, since every frame
start clears it too.

All ten runs of the patched bench take 23.5 seconds of simulation together
(14.5 seconds in ``test=full``, which now runs two frames of 1,024 points).

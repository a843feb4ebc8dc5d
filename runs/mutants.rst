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

Three draws (release 1.2)
=========================

A single draw says little about a bench, so from release 1.2 every
configuration is drawn three times: at the default draw, with ``--seed 2``
and with ``--seed 3``. These seeds are fixed and no other is used. The
partition is drawn with its own bench alone, as a release counts it, from a
copy of its configuration without the extra bench. ``make mutant-draws``
runs all nine, each with an output folder of its own under
``build/draws/``, and fails if any of them misses a bar.

The first draws, with the benches of release 1.1, were made at commit
077730a. Seed 2 missed the 26 of 30 bar for all three configurations.
The benches then gained the tests below, and ``make mutant-draws`` was run
again at commit 65a92fd, where all nine reach both bars.

========================  ========  ======================  ======================
Draw                      Bar       Release 1.1 benches     Release 1.2 benches
========================  ========  ======================  ======================
Partition, default        26 / 14   27 / 19                 27 / 19
Partition, seed 2         26 / 14   **25** / 18             27 / 18
Partition, seed 3         26 / 14   26 / 19                 27 / 19
Top, default              26 / 14   29 / 16                 29 / 16
Top, seed 2               26 / 14   **24** / 17             26 / 19
Top, seed 3               26 / 14   26 / 17                 28 / 19
Changed top, default      26 / 14   29 / 16                 29 / 16
Changed top, seed 2       26 / 14   **25** / 18             26 / 19
Changed top, seed 3       26 / 14   26 / 16                 28 / 18
========================  ========  ======================  ======================

Each cell gives the mutants caught of the 30 drawn over all modules and of
the 20 drawn in control logic. The default draws did not move: their
survivors are the argued ones of the sections below. Every new test checks
an output against the model or against a rule of the specification.

Caught by the new tests
-----------------------

=============  ================================================  ==================================================
Draw, No.      Mutant                                            Test that catches it
=============  ================================================  ==================================================
Part. s2 20    Bit 1 of the ``release_point`` mask stuck at 0    ``ste_partition_tb`` ``test=centers``: every center
               in the loader's search-half release               of a frame is offered at its start, so the
                                                                 partition takes each one as soon as it has asked
                                                                 for the slot's previous search tile. A half is
                                                                 then released late and the raw results come out
                                                                 of order (point 161 where 160 is due)
Part. s2 24    Bit 11 (sign) of the kernel cursor's axial        ``ste_partition_tb`` ``test=grid``: a frame with
               position stuck at 0                               negative positions (z0 = -40, x0 = -30) and one
                                                                 whose rows and columns wrap. The kernel request
                                                                 word differs
Part. s3 27    Bit 21 of lane 4's sum of squares stuck at 0      ``ste_partition_tb`` ``test=patterns``: bright
                                                                 speckle that takes the sums of squares past 2^21,
                                                                 with peaks near axial lags -8 and 5
Top s2 20,     The request arbiter's last grant, bit 0 stuck at  ``ste_tb`` ``test=backpressure``: ``req_ready`` is
top s3 14      0 and stuck at 1                                  held low over four frame starts, each partition in
                                                                 turn answered last, and the queued requests must
                                                                 then leave in round-robin order
Top s2 30,     The regularizer's prefetch of the previous-frame  ``ste_tb`` ``test=grid``: three frames of a 12 x 1
top s2 94      values of column c + 8: its constant, and its     grid whose column bands move differently, so that
               column bound                                      a wrong previous-frame value gives a wrong center
                                                                 and a request that matches no tile
Top s2 110     The loader loads ``half_offset_z`` in every       ``ste_tb`` ``test=grid``: in the second of those
               cycle                                             frames slot B's search tiles are answered 3,000
                                                                 cycles late (dz 189 where -384 is due)
Top s3 3       Bit 0 of the regularizer's raw dz product         ``ste_tb`` ``test=exact``: blends that land
               inverted                                          exactly half-way, with an odd and an even raw dz
Top s3 101     Lane 10's clock-gate enable with ``mac_enable``   ``ste_tb`` ``test=exact``: one frame a lane, each
               inverted (partition 0)                            with an exact match at lateral lag -3 on an idle
                                                                 lane array, which the first pass reads as the
                                                                 peak's neighbour
Top s3 103     The loader's request entry 1 taken as issued in   ``ste_tb`` ``test=backpressure``: at each held
               every request load (partition 2)                  start partition 2 asks for one tile, not for its
                                                                 first kernel and search tile, and with every tile
                                                                 answered 500 cycles late a point takes 1,189
                                                                 cycles, where the specification's latency margin
                                                                 requires 1,152
=============  ================================================  ==================================================

The top's seed-2 and seed-3 draws put these mutants in both tops, and the
same tests catch them in both, since the new runs are in ``tb/`` and in the
changed top's bench patch. Seed-2 mutants 30 and 94 had already been caught
in the changed top by its ``test=full``, which runs two full-grid frames.

Survivors of seeds 2 and 3
--------------------------

No test reaches these, and none was proved equivalent by the sign-off's
proof. Each was run against every run of its bench, the new ones included.
What is written below is argued from the RTL and the specification, not
proved.

=============  ================================================  ==================================================
Draw, No.      Mutant                                            Why it is thought to change no output
=============  ================================================  ==================================================
Part. s2 21    ``normalize_first`` inverted in the partition's   The register then toggles every cycle and is right
               control                                           in the odd slot cycles, the only ones in which it
                                                                 is read
Part. s2 26    Bit 0 of the constant in ``curvature <= 0``       The constant becomes -1, so the test is c <= -1. A
               inverted, for the lateral fraction                peak off the border always has c >= 1, since ties
                                                                 go to the lower lag. A case with c = 1 in each
                                                                 axis was added to ``test=patterns``; it passes on
                                                                 the mutant too
Part. s2 29,   ``search_eligible`` stuck at 1, and the order     These change only the order of kernel and search
top s3 9       test of kernel and search counts stuck at 0, in   requests, which the specification leaves free. The
               the loader's kernel allocation                    results came at the same cycles in a comparison,
                                                                 and the point time at 500 cycles of latency is
                                                                 unchanged
Part. s2       The sample window's staging condition inverted    It touches only staging word 5, which feeds lane
100                                                              12 in the second pass, where that lane is idle
Part. s2       The kernel strip's read flag never reset          The flag takes 0 at the first clock edge inside
104                                                              the reset, which is longer than one edge
Part. s3 2     Bit 7 of ``peak_index_q`` stuck at 0 on a         It changes the index only while the peak finder is
               point's last lag                                  idle, and the index is loaded again before the
                                                                 neighbours are read
Part. s3 9     The tile skid buffer's data never reset           The data is used only with its valid, which is
                                                                 reset
Part. s3 22    Bit 9 of the normalizer's stage valids inverted   It keeps the normalizer's clock on. That bit is
               in its busy signal                                set only while a pass runs, and every use of
                                                                 ``product_q`` follows a busy cycle
Part. s3       ``slot_cycle == 63`` inverted as the load         The early loads carry the same value, and the
104            condition of ``compute_offset_x_q``               offset is read only on a point's first lag
Top s2 4,      A center skid buffer's held data (bit 4 stuck at  The skid entry fills only when the loader refuses a
top s3 7       0) and its drain condition (partition 3)          center. In ``ste_top`` it never does, because a
                                                                 slot's next center is sent only after the slot's
                                                                 previous point has been searched.
                                                                 ``ste_partition_tb`` ``test=centers`` fills it, but
                                                                 these mutants are drawn only in the top
Top s2 6       The sample window's ``window_q`` never reset      The window is loaded in full twice before the lanes
               (partition 2)                                     read it
Top s2 7       ``~treq_valid | treq_ready`` stuck at 1 in the    As mutant 99 of the default draw: it needs a
               loader's request load (partition 0)               request pending while the arbiter's skid buffer
                                                                 holds two requests of the partition, which uses up
                                                                 both of its entries
Top s2 15      Track store A's read flag never reset             The flag keeps clocking during reset with its input
                                                                 at 0, so it clears within the reset's minimum of
                                                                 four edges
Top s2 95      The peak finder's ``SETUP`` match inverted for    The same condition is applied one cycle earlier
               ``good_z_q`` (partition 1)                        with the same neighbour values, so the result is
                                                                 equal
Top s3 99      A configuration beat's index test stuck at 1 for  Beat 1 then clears partition 2's stress mode.
               the stress bit (partition 2)                      Stress reads are discarded, so only the SRAMs'
                                                                 activity in the virus run changes, which no port
                                                                 shows
Changed top    Bit 6 of the parser's partition index while a     The corrupted index is not read while a header
s3 100         header waits                                      waits
=============  ================================================  ==================================================

Probes outside the kept benches also ran the partition's survivors through
30 frames over every partition index with 20 resets 100 to 4,000 cycles
into a frame, 4 to 6 cycles long, with the next frame's traffic right after
each release, with and without 40% of the results held for 1,500 to 3,000
cycles. Every one of them passed. Those probes were not kept.

Release 1.0 figures
===================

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

Top, default draw
=================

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

Partition, default draw
=======================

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
valid is low. The eight runs of release 1.2 together take 1.8 seconds of
RTL simulation (run record "Release 1.2").

Its weaknesses: the bench does not measure the SRAM accesses or the lanes'
activity of its virus run (``make virus-figures`` measures them for the
top's virus only), and the reset and errors runs present inputs that the
top never gives (a frame with one configuration beat, a grant withheld for
thousands of cycles), which the chip will not exercise.

Bench time and coverage
=======================

In release 1.2 the ten runs of ``ste_tb`` take 20.2 seconds together on
release 1.0's top and its eleven runs 31.9 seconds on the changed top, run
one after another on an idle machine (run record "Release 1.2"). The
longest run is ``test=full``, 10.5 s on release 1.0's top and 15.5 to
17.1 s on the changed top, where it runs two full-grid frames. The new
tests add about 2 seconds to each. Coverage stays at 99.7% of lines and
97.6% of branches for both tops and 99.5% and 98.4% for the partition.

The top's part of the CI target (``--only lock,design,bench,mutants,coverage``)
ran in 810 seconds on 4 cores in release 1.0. CI gives the sign-off 8 cores.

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
and 18 of 20, with five survivors outside the change. Release 1.2 answers
them (section "Three draws"). The bench cannot see a lost clear of the
counter at ``rst_n``, since every frame start clears it too.

All ten runs of the patched bench take 23.5 seconds of simulation together
(14.5 seconds in ``test=full``, which now runs two frames of 1,024 points).

The 125 MHz grade (release 2.0)
===============================

The grade merges the gated count into the sources, so its top is release
1.2's changed top and its bench the locked one, which equals release 1.2's
patched bench. No test changed. ``make mutant-draws`` at ded7399 (25.7
minutes on 12 cores, all six draws side by side) drew the same mutants as
release 1.2 and gave the same verdicts:

================  ==============  ==============  ==============
Configuration     Default         Seed 2          Seed 3
================  ==============  ==============  ==============
ste_partition     27/30, 19/20    27/30, 18/20    27/30, 19/20
ste_top           29/30, 16/20    26/30, 19/20    28/30, 18/20
================  ==============  ==============  ==============

The partition is drawn with its own bench alone. The survivors are those of
section "Three draws (release 1.2)": partition 6, 16, 35, 101 (default), 21,
26, 29, 100, 104 (seed 2) and 2, 9, 22, 104 (seed 3); top 1, 93, 95, 99,
103 (default), 4, 6, 7, 15, 95 (seed 2) and 7, 9, 99, 100 (seed 3), where
100 is the changed top's seed-3 survivor. The top's seed 2 meets the
26-of-30 bar with no margin, as before. The bench is locked for this
release, so no test was added for any of them.

Unknown-address writes (release 2.1)
====================================

Release 2.1 changes the top's parser, through the RTL and bench patches of
``eco/unknown_writes/``, so its changed top draws its own mutants from the
patched RTL with the patched bench. The partition and release 2.0's top are
unchanged and were not drawn again. The three draws of the changed top ran
in the working checkout, with the RTL and bench patches as committed at
6835791 and unchanged since (the default draw in the change's first
sign-off run, seeds 2 and 3 with ``--only mutants -j 4``, 829 s and 725 s):

=============================  ==============  ==============  ==============
Configuration                  Default         Seed 2          Seed 3
=============================  ==============  ==============  ==============
ste_top_125-unknown_writes     28/30, 16/20    26/30, 19/20    28/30, 19/20
=============================  ==============  ==============  ==============

The patch adds lines to the parser, so the draws pick partly other mutants
than release 2.0's. No draw put a mutant in the change's own lines; the two
faults that the changed top's sign-off plants there (a waiting count never
made, START's address taken as unknown) stand in for them, and the bench
catches both. The survivors are those of the sections above (default 1 and
control 93, 95, 99, 103; seed 2 4, 6, 7, 15 and control 95; seed 3 7, 9 and
control 99) and one that is new to a draw:

=============  ================================================  ==================================================
Draw, No.      Mutant                                            Argument
=============  ================================================  ==================================================
Changed top    The kernel cursor's ``lateral_a_q`` never reset   Every frame starts with the cursor's restart,
default 10     (partition 1)                                     which loads ``lateral_a_q`` before the first point
                                                                 is fetched, so its value after ``rst_n`` is never
                                                                 read
=============  ================================================  ==================================================

The seed-2 draw meets the 26-of-30 bar with no margin, as release 2.0's
top does.

Clock gates (release 3.0)
=========================

Release 3.0 puts clock gates on the registers that hold in most clocked
cycles (document "Power recovery plan"), and the gated registers lose their
hold multiplexers, so the draws pick partly other mutants than release
2.0's. The six draws ran with ``make mutant-draws SIGNOFF_CORES=6`` on the
RTL of 7e742bb, the gates as first written (72 minutes, six draws side by
side on one core each):

=============================  ==============  ==============  ==============
Configuration                  Default         Seed 2          Seed 3
=============================  ==============  ==============  ==============
ste_partition_125 (own bench)  28/30, 20/20    26/30, 17/20    28/30, 20/20
ste_top_125                    28/30, 16/20    26/30, 16/20    28/30, 18/20
=============================  ==============  ==============  ==============

Every draw reaches both bars (26 of 30 and 14 of 20). Seed 2 meets the
26-of-30 bar with no margin on both levels. Survivors that touch the new
gates or their registers:

=============  ================================================  ==================================================
Draw, No.      Mutant                                            Reading
=============  ================================================  ==================================================
Partition      The sample window's staging gate enable stuck at  Not explained. Both change what the staging words
seed 2, 94     0 (word 5), or ``read_q2`` stuck at 1 in the       hold, and no bench run showed it; listed as a
and 98         enable of word 1                                  weakness of the locked bench
Top seed 2,    The window's coarse gate enable stuck at 1        Design review P3: the coarse term is redundant
109                                                              where the register's own term implies it. Not
                                                                 proved
Partition      A read-data register of an SRAM wrapper never     Probably unread until its first load, which comes
seed 2, 12;    reset (kernel strip, search tile)                 before any reader takes it. Not proved
seed 3, 9
=============  ================================================  ==================================================

The other survivors lie outside the change's lines: the normalizer's busy
term (``|stage_valid_q``), the running sums' write address, the loader's
eligibility terms, control's ``info_point`` reset, the peak finder's
curvature constant, a skid buffer's drain term and the parser's table
index. Mutants 93, 95, 99 and 103 of release 2.0's top default draw are no
longer drawn. The bench is locked for this release, so no test was added
for any of them.

After the draws the gates were held open in reset (design review P7),
which adds ``.rst_n`` to every gate instance and an OR in the wrapper, so
the fixed seeds draw again on the final RTL. The default draw of both
levels is part of the sign-off runs of record; seeds 2 and 3 ran again on
the final RTL with ``make mutant-draws DRAW_SEEDS="2 3"``, beside the
partition's default draw with its own bench (the top's default draw is its
sign-off run's):

=============================  ==============  ==============  ==============
Configuration, final RTL       Default         Seed 2          Seed 3
=============================  ==============  ==============  ==============
ste_partition_125 (own bench)  27/30, 20/20    26/30, 17/20    28/30, 20/20
ste_top_125                    28/30, 16/20    26/30, 16/20    28/30, 19/20
=============================  ==============  ==============  ==============

The survivors are those of the first draws, renumbered, or fewer, with two
that are new: the partition's default 33, the loader's ``search_seq_q``
never reset (not proved; it is loaded at each restart), and the top's
seed 2 110, the window's coarse gate term held at 1 (design review P3).

Survivors of release 3.0, answered
==================================

The six draws of the final RTL left 29 survivors: 6 in the top's default
draw, 8 in its seed-2 draw and 3 in its seed-3 draw, and 3, 7 and 2 in the
partition's. Each was read against the RTL and the specification for every
input that the interface allows at the ports of the level that drew it, so
a top mutant counts as seen only at the top's ports. None of them changes a
port or a register that an output can see, except three that change the
order of a partition's kernel and search requests. The specification fixes
no such order, so a test that caught them would test the loader's choice
and not the specification. No bench test was added, and the bench times
stay as they were: 2.5 to 2.9 s of simulation for the partition bench's
eight runs and 70 to 89 s for the top's twelve, in two sign-off runs of
each on this RTL as the machine's load varied.

The reasons were checked in simulation on copies of the RTL outside the
repository, built with Verilator as the sign-off builds its benches. The
copies were not kept.

* The four mutations that need inputs the top never gives a partition (top
  default 99, seed 2 6 and 105, seed 3 7), applied to the partition, are
  caught by its own bench: 99 in seven runs ("no request offered 24 cycles
  after frame_start with treq_ready low"), 6 in seven runs ("request
  withdrawn or changed before its transfer"), 105 and 7 in ``test=centers``
  (the watchdog).
* Twelve mutations that are argued to reach nothing were applied
  together (top default 0, 13, 97, 100, seed 2 34, 93, 109, seed 3 98,
  and partition default 3, 4, seed 2 27, 99), and staging word 5 was
  loaded in every cycle with inverted data in place of top seed 2 110 and
  partition seed 2 95. All 20 runs of both benches pass. The sample
  window's own assertion on port B fails on mutant 0 in every run, but
  mutant runs leave assertions out.
* The seven lost resets, together, pass every run of the partition bench
  from random and all-ones starts (``+verilator+rand+reset+2`` and ``+1``)
  with three seeds, and every run of the top's from random starts with
  two.
* Each of the three order mutations passes every run of both benches, and
  the workload's point time stays at 1,152 cycles.
* ``make virus-figures`` on a copy with mutant 98 of the top's seed-3 draw
  fails (kernel strip 0.265, search tile A 0.112 and B 0.688, running sums
  0.391, correlation map 0.198, each against 1.0), and passes on the true
  RTL. No bench run sees it, since stress reads are discarded.

Partition seed-2 mutants 95 and 99 are the staging-word survivors that
section "Clock gates (release 3.0)" left unexplained. Reasons that rest on
the schedule are marked "not proved". The others follow from the RTL
lines they name and the 4-cycle minimum of ``rst_n``.

===============  ============================================  ====================================================
Draw, No.        Mutant                                        Why no output sees it
===============  ============================================  ====================================================
Top default 0    ``search_read`` stuck at 1 in the sample      Port B also reads outside the fetch, and staging
                 window (partition 1)                          word 5 is loaded in the second pass of a lateral
                                                               lag. That word reaches only tap 19, which only lane
                                                               12 reads, and lane 12 is idle and gated in that
                                                               pass. The other words are loaded again before the
                                                               window takes them. Not proved
Top default 13   ``fetch_kernel_slot[1]`` inverted at a        The slot is read only while ``fetch_run`` is high.
                 restart (partition 3)                         In ``ste_top`` a restart comes only after the
                                                               partition's last hand-over, with ``fetch_run`` low,
                                                               and the next point's start loads the slot. Not
                                                               proved
Top default 93   Bit 2 of ``search_seq_q`` held at 0           The count wraps at 4, so from the fifth search on a
                 (partition 0)                                 search whose center is held goes ahead of any
                                                               kernel. Only the order of requests at ``req_*``
                                                               changes, which the specification leaves free.
                                                               Results and the point time are unchanged. Not
                                                               proved
Top default 97   ``div_last_q[0]`` stuck at 0 (partition 2)    A pass issues a lag every 4 cycles and a division
                                                               takes 7, so divider 0 takes the even lags of a pass.
                                                               A point's last lag is lane 11 of its second pass,
                                                               an odd one. Not proved
Top default 99,  ``~treq_valid`` inverted, and                 They differ only while ``treq_ready`` is low and an
top s2 6         ``~treq_valid | treq_ready`` stuck at 1, in   entry is pending. In ``ste_top`` the ready is low
                 the loader's request load (partitions 2, 0)   only while the arbiter holds two requests of the
                                                               partition, which are both of its entries. The
                                                               partition bench catches both. Not proved
Top default      ``lag_valid`` or ``|stage_valid_q`` stuck at  The normalizer's clock then runs while it is idle.
100, part.       1, or ``stage_valid_q[9]`` inverted, in the   Its valids, setup flags and dividers are 0 then and
default 3,       normalizer's busy term                        stay 0. Only ``product_q`` changes, and every
part. s3 19                                                    register that reads it loads one cycle after a busy
                                                               cycle that reloaded it. Bit 9 is set only while
                                                               ``normalize_run`` is high, so s3 19 keeps busy high
                                                               too. Not proved
Part. default 4  Bit 1 of the running-sum write limit 24       Lane 12 of the second pass also writes its stale
                 inverted (26)                                 sums to lag 0 of the next lateral lag, which the
                                                               next slot rewrites in cycle 1 before the normalizer
                                                               reads it in cycle 2, or to word 225, which nothing
                                                               reads. Not proved
Part. default    ``search_seq_q`` never reset                  It is read only while ``frame_active`` is high, and
33                                                             ``frame_active`` rises only at a restart, which
                                                               clears the count on the same edge
Part. s2 13      The kernel strip's ``read_data`` never reset  Only the first kernel word of a fetch that starts
                                                               from idle takes it, and that word reaches the lanes
                                                               in slot cycles 60 to 63, before the pass, with the
                                                               lanes and the kernel sums gated. Not proved
Part. s2 106     The kernel strip's ``read_q`` never reset     Its input is 0 while ``fetch_run`` is held in reset,
                                                               so it is 0 from the reset's first edge
Part. s3 9       The search tile's ``read_data`` never reset   A staging word loads only two cycles after a read,
                                                               one cycle after that read has loaded ``read_data``
Top s2 15        Track store A's ``keep_q`` never reset        Its input is ``current_b_q & read_keep``, and
                                                               ``current_b_q`` is held at 0 in reset, so it is 0
                                                               from the reset's first edge
Part. s2 25      ``info_point`` never reset                    Its gate is open in reset and its input
                                                               ``compute_point_q`` is held at 0, so it takes 0 on
                                                               the reset's first edge
Top s2 4         The sample window's ``window_q`` never reset  The lanes and the running sums read the taps only
                 (partition 2)                                 with their gates open, in a pass, and the window is
                                                               loaded in full at slot cycle 63 before a point's
                                                               first pass. Not proved
Part. s2 27      Bit 0 of the constant in ``curvature <= 0``   With c = 1 in the lateral axis the mutant clears
                 inverted, for ``frac_x_q``                    ``frac_x_q`` in SETUP, but the true test still goes
                                                               on to DIVIDE, and STORE writes the fraction before
                                                               RESULT reads it
Part. s2 29,     ``search_eligible`` stuck at 1, and           Only the order of kernel and search requests
top s3 29        ``kernel_seq_q <= search_seq_q`` stuck at 0,  changes. A kernel is still asked for at least a
                 in the loader's kernel allocation             point's time before its pass, so results and the
                 (partition 0 at the top)                      point time are unchanged. Not proved
Part. s2 95,     Staging word 5's gate enable stuck at 0, and  With 13 lanes word 5 holds rows 20 to 23 in the
top s2 110       its ``window_busy`` term stuck at 1           first pass, past tap 19, and row 32 in the second,
                 (partition 3)                                 where it reaches only tap 19 of idle lane 12
Part. s2 99      ``read_q2`` stuck at 1 in staging word 1's    Word 1 then also loads in slot cycle 58 after a
                 enable                                        fetch ends. The window takes it at cycle 63, where
                                                               ``compute_run`` falls, and the next fetch reloads
                                                               every word first. Not proved
Top s2 34        Bit 1 of ``product_q`` stuck at 0 in the      The bit reaches the mantissa only for a product
                 normalizer's mantissa shift (partition 0)     under 2^17. ``ma * ma`` has bit 1 clear. ``vk`` and
                                                               ``vs`` are 0 or 3 modulo 4 and never 1 to 3, so
                                                               ``mk * ms`` under 2^17 is 0 or 1 modulo 4
Top s2 93        The ``SETUP`` match inverted for              The clear then acts in READ instead, from the last
                 ``good_z_q`` (partition 1)                    READ cycle with the final neighbours, and STORE
                                                               still sets the flag. It is read only in RESULT. Not
                                                               proved
Top s2 105,      The center skid buffer's hold of              In ``ste_top`` the loader never refuses a center,
top s3 7         ``main_valid_q`` inverted, and its drain      since a slot's next center is sent only after the
                 held high (partition 3)                       slot's previous point was searched, so the drain is
                                                               always high. The partition bench catches both. Not
                                                               proved
Top s2 109       The restart condition lost for                At a restart in ``ste_top`` ``frame_active`` is
                 ``fetch_half`` (partition 2)                  low, so the slot-54 branch does not load
                                                               ``fetch_half`` either. Not proved
Top s3 98        Every configuration beat loads ``stress``     Beat 1 clears partition 2's stress mode. Stress
                 (partition 2)                                 reads are discarded, so no port shows it, but
                                                               ``make virus-figures`` catches it
===============  ============================================  ====================================================

The draws keep their counts, and the seed-2 draws still meet the 26-of-30
bar with no margin at both levels. The weaknesses that remain: no bench run
catches a lost stress mode, which only ``make virus-figures`` measures, and
the order of a partition's requests is checked by no test, since the
specification leaves it free.

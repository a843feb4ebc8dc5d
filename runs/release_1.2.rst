=============
Release 1.2
=============

Release 1.2 is release 1.1 with stronger benches. The layouts, the RTL
and the flow did not change. The mutant check now runs at three fixed
draws for every configuration, and the benches gained tests that catch the
survivors of those draws wherever an input allowed by the specification
shows them (run record "Mutants and coverage", section "Three draws"). A
run of our own takes the frame number through its wrap. Every figure of
the README's table comes from the runs below, made at commit 65a92fd on one
build from an empty ``build/``.

Runs
====

The runs, from the project's root of a fresh checkout of 65a92fd:

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14``, from an empty ``build/``
2. ``signoff run signoff/ste_partition.toml --release -j 4 --out build/signoff_release/ste_partition``
3. ``signoff run signoff/ste_top.toml --release -j 4 --out build/signoff_release/ste_top``
4. ``signoff run signoff/ste_top_gated_count.toml --release -j 4 --out build/signoff_release/ste_top_gated_count``

and, in the working checkout at the same commit,

5. ``make mutant-draws SIGNOFF_CORES=12``
6. ``make bench-wrap`` and ``make bench-wrap-rejects`` at b04b4ca, where
   the wrap run was added, and ``make bench-wrap`` again inside the
   fresh-clone test command at fdece30, whose bench is 65a92fd's

====  ========  ========  ===================================================
Run   Started   Took      Result
====  ========  ========  ===================================================
1     06:06:08  4,424 s   exit 0, all three SIGNOFF PASS, own checks pass
2     06:59:59  1,193 s     SIGNOFF PASS
3     06:59:59  1,242 s     SIGNOFF PASS
4     06:59:59  1,398 s     SIGNOFF PASS
5     05:34:36  2,317 s   exit 0, all nine draws reach both bars
====  ========  ========  ===================================================

Run 1 took longer than release 1.1's 66 minutes because its first minutes
shared the machine with the last draws of run 5 and with gate-level runs of
the new benches. The release runs started as soon as the recorded
sign-off runs had ended, beside run 1's own checks, each with an output
folder of its own.

Verdicts
========

::

  SIGNOFF PASS ste_partition: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS ste_top-gated_count: 32 passed; not applicable: faults, record
  SIGNOFF PASS ste_partition: 31 passed; not applicable: frozen, levels, faults      (--release)
  SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, faults                    (--release)
  SIGNOFF PASS ste_top-gated_count: 33 passed; not applicable: faults               (--release)

The figures of every configuration are release 1.1's (run record "Release
1.1", section Figures), and ``runs/signoff.csv`` did not change. The own
checks of run 1 give release 1.1's figures too: 20 chains shift clean, the
four-state runs pass, flat timing passes on both tops, virus power 246.57
against 172.67 mW (release 1.0's top) and 247.34 against 173.50 mW (the
changed top), summed IR drop VSS 0.680% and 0.683%, and the flat solve
passes at 308.2 and 309.2 mW.

Layouts
=======

A build of the layouts and hand-off files alone from an empty folder, made
at b04b4ca before the benches changed, gave the same files as release 1.1's
manifest::

  handoff: 0 of 51 files differ from handoff/manifest.txt

Run 1 gives the same, with the benches of this release::

  handoff: 0 of 51 files differ from handoff/manifest.txt

and its own checks give the figures of release 1.1 for both tops. The synthesis of the changed top is
redone whenever a bench or document file changes, since its key takes in
the whole patched source tree, and it gives the same netlist, so the change
stage gives the same layout. The sign-off figures of the three
configurations are those of release 1.1: run 1 wrote them to ``runs/signoff.csv`` with no change.

Benches
=======

The new tests, each written from the specification and checked at an
output:

======================  ====================================================  ===============================
Bench, run              What it adds                                          Configurations
======================  ====================================================  ===============================
``ste_tb``              ``req_ready`` held low over four frame starts, with   top, changed top, partition
``test=backpressure``   each partition answered last in turn, and the         (extra bench)
                        queued requests checked against the round robin;
                        every tile answered 500 cycles late, with 1,152
                        cycles a point required
``ste_tb``              Three frames of a 12 x 1 grid read from both track    top, changed top, partition
``test=grid``           stores, column bands moved differently, slot B's      (extra bench)
                        search tiles 3,000 cycles late, all records gated
``ste_tb``              New run: exact matches beside a point's first pass    top, changed top, partition
``test=exact``          on an idle lane array, one frame a lane, and blends   (extra bench)
                        that land exactly half-way
``ste_tb``              New run of our own: the frame number's wrap           top, changed top
``test=wrap``           (section below)
``ste_partition_tb``    New run: every center of a frame offered at its       partition
``test=centers``        start
``ste_partition_tb``    Negative positions past the origin, rows and          partition
``test=grid``           columns that wrap
``ste_partition_tb``    A curvature of 1 in each axis, bright speckle past    partition
``test=patterns``       2^21 in the sums of squares
======================  ====================================================  ===============================

From run 1, with the bench's run times summed from the sign-off's logs:

====================  ===========  ==========  ==========  ============  ===============
Configuration         Runs         Bench time  Gate level  Lines         Branches
====================  ===========  ==========  ==========  ============  ===============
ste_partition         8            1.7 s       pass        99.5%         98.4%
ste_top               10           25.3 s      pass        99.7%         97.6%
ste_top-gated_count   11           38.0 s      pass        99.7%         97.6%
====================  ===========  ==========  ==========  ============  ===============

Coverage is the same as in release 1.1. The bench times were taken while the
two tops' sign-offs ran side by side on seven cores each, and the changed
top's ``test=full`` (two full-grid frames) took 20.4 s of its 38.0 s there.
Run one after another on the idle machine after run 4, the same binaries
took 1.8 s, 20.2 s and 31.9 s (the changed top's ``test=full`` 15.5 to
17.1 s over three runs), so every bench stays under the sign-off's 40
seconds. The changed top's bench is the closest, at about 32 seconds.

Mutants at the three draws, from run 5:

====================  ===============  ===============  ===============
Configuration         Default          Seed 2           Seed 3
====================  ===============  ===============  ===============
ste_partition         27/30, 19/20     27/30, 18/20     27/30, 19/20
ste_top               29/30, 16/20     26/30, 19/20     28/30, 19/20
ste_top-gated_count   29/30, 16/20     26/30, 19/20     28/30, 18/20
====================  ===============  ===============  ===============

The bars are 26 of 30 and 14 of 20. With release 1.1's benches seed 2 had
missed the first bar in all three configurations (25, 24 and 25). The
top's seed 2 now meets it with no margin.

The survivors, and the test that now catches each earlier one, are listed
in the run record "Mutants and coverage".

Frame-number wrap
=================

``test=wrap`` writes a grid with no column and sends 65,538 empty frames
back to back, each START written while the frame before it runs, and then
one frame of 8 x 2 points. It takes 1,119,618 cycles, about 17 an empty
frame, which would more than double the sign-off's bench time, so it is a
run of our own, in ``make ci``. The status records around the wrap, the same
on both tops (run 6)::

  info: status record 4000fffe00000000 of frame 65534: frame field 65534, records 0
  info: status record 4000ffff00000000 of frame 65535: frame field 65535, records 0
  info: status record 4000000000000000 of frame 65536: frame field 0, records 0
  info: status record 4000000100000000 of frame 65537: frame field 1, records 0
  info: status record 4000000200000010 of frame 65538: frame field 2, records 16
  bench wrap: ste_top: 1119618 cycles, wall time 61.2 s
  bench wrap: ste_top_gated_count: 1119618 cycles, wall time 53.3 s

and at fdece30, inside the fresh-clone test::

  bench wrap: ste_top: 1119618 cycles, wall time 57.6 s
  bench wrap: ste_top: PASS
  bench wrap: ste_top_gated_count: 1119618 cycles, wall time 57.1 s
  bench wrap: ste_top_gated_count: PASS

The bench compares each of them with the model, as in every run, and the
requests and displacement records of frame number 2 too. On a copy of the
RTL whose frame number stops at 65,535, ``make bench-wrap-rejects`` sees
the run fail where it should::

  MISMATCH at 9441320.811 ns, cycle 1114152: frame 65536: status 4000ffff00000000
  (frame 65535, dropped 0, records 0), expected 4000000000000000 (frame 0, dropped 0, records 0)

Fresh clone
===========

The test command was run as a new user would, from a fresh clone of commit
fdece30 (this record's first commit, whose sources are 65a92fd's) in
``/tmp``, by ``.ci/run`` under ``env -i`` with only ``PATH``,
``PDK_ROOT`` and ``FLOW_HOME`` passed and an empty home folder. It ran to
its end in 776 s with exit 0: the function checks of the partition, the
top (with mutants and coverage) and the changed top, the frame-number wrap
on both tops (57.6 and 57.1 s), the partition's flow through global
placement with its layout checks, the equivalence of the placed netlist
with the RTL, and the early checks of both levels. The lock check had no
lock beside the clone, as expected.

Not run
=======

The flow's own ``make lvs`` was not run, since it fails as installed; the
sign-off's LVS stands. The stricter antenna deck of the kit was not run on
either top's GDS. The wrap run was not simulated at gate level, since it is
not a run of the sign-off's bench.

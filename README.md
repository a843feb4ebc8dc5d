# Erdre-STE

Erdre-STE is the two-dimensional speckle-tracking engine of a cardiac
ultrasound processor. It follows up to 1,024 myocardial points from one
envelope frame to the next: for each point it correlates an 8x8 kernel of
the previous frame over a 25x9-lag search window of the current one, refines
the best normalized correlation by parabolic interpolation, and blends the
result with the point's axial predecessor and its previous-frame track.
Four identical hardened partitions (`ste_partition`) do the correlation and
the top (`ste_top`) parses the input stream, arbitrates tile requests,
regularizes the results, keeps two track stores and passes a 128-bit I/Q bus
through on its own clock. The target is IHP SG13G2 at 125 MHz.

![Routed top level: four partitions about the spine, with the track stores at its ends](doc/images/ste_top_routed.png)

## Status

This is release 5.0 of the block (run record `runs/release_5.0.rst`): the
125 MHz grade with a memory self-test of its 18 SRAMs and, new in this
release, stuck-at scan patterns for both levels. The project's own ATPG
(`dft/atpg`) generates them on the final netlists and reaches 98.26% test
coverage on the partition and 98.24% on the top with the four partitions,
after observe points on the SRAMs' inputs; the patterns pass on the final
netlists loaded in parallel and shifted through the ports, and the capture
mode is timed. The specification's section "Manufacturing test of the
logic" and the integration notes say how the patterns are applied. The
outline, the pins, the point time, the function, the self-test and timing
are kept. The partition (`signoff/ste_partition_125.toml`) and the top
(`signoff/ste_top_125.toml`) each give **SIGNOFF PASS** with `--release`
from the sign-off command, on one build made from an empty `build/` at
commit 8e78864, and every check of the project's own in `make signoff`
passes on that build but one: the sustained workload draws 141.12 mW
against the 140.8 mW kept from release 3.0 (listed in `signoff/pending`;
section "What is open").

The outline is the one fixed at RTL freeze, with the partition's core of
1,390.08 x 1,028.16 um (51.6% utilization as sized) and the top's die of
2,919.84 x 2,532.60 um.

## Targets and results

Every figure comes from the runs of record "Release 5.0"
(`runs/release_5.0.rst`): `make signoff SIGNOFF_FLAGS=--record` from an
empty `build/` at commit 8e78864, which builds both levels with their
scan patterns, runs the sign-off command on each and the project's own
checks, then `signoff run --release` on both levels on the same build.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Stuck-at test coverage | at least 98% at each level, collapsed faults, UT only by proof | partition 98.262% (fault coverage 96.904%, 151,249 faults), top with the four partitions 98.239% (96.610%, 682,647 faults); release 4.0's netlists gave 92.32% and 90.86% | `make atpg-ste_partition`, `make atpg-ste_top` |
| Scan patterns | STIL with the protocol, test time at 25 MHz | partition 1 chain test, 1 reset and 671 capture patterns, 29.2 ms; top 1, 1 and 2,488, 107.8 ms; longest chain 1,081 flops; 64,400 and 1,196,168 masked bits | `build/handoff/LEVEL/LEVEL.stil`, `LEVEL_coverage.rpt` |
| Patterns in simulation | every pattern in parallel, 64 and the chain and reset tests serially, on the final netlists with the kit's cell models | every pattern loaded in parallel: partition 673 (2,897,315 bits compared), top 2,490 (50,338,902 bits), no mismatch; the chain test, the reset pattern and 64 capture patterns shifted through the ports at each level, no mismatch; 650 of 650 drawn detected faults (500 by capture, 100 by the chain test, 50 by the reset pattern) caught when forced into the netlist, at each level; 200 of 200 drawn redundant faults proved by Yosys and ABC at each level, none undecided | `make pattern-checks` |
| Capture mode | setup at slow and hold at fast, with the sign-off's derates and uncertainties | setup +23.52 / +11.27 / +11.28 ns, hold +0.046 / +0.090 / +0.079 ns (partition, top, flat) | `make capture-timing` |
| Memory self-test | all 18 SRAMs, March C-, within 100,000 cycles of the synchronized start | `mbist_done` 10,253 cycles after `mbist_start` rises at the top, 10,248 at a partition; no fault flagged on the good memories | bench `FIGURE mbist_cycles`, sign-off `bench`, `gatesim` |
| Self-test records | read back by a scan unload at their listed places | nine faulty and nine clean memories' records, all 252 bits at the places of `handoff/ste_top/ste_top_mbist_results.csv`, from two starts, on the final netlists; every injected fault caught at RTL with its record | `make mbist-unload`, `make bench-mbist`, `make bench-mbist-gates` |
| SRAM models | the kit's and the bench's give the same lines | 42 runs at RTL and on both levels' final netlists give the same lines on both | `make sram-model-drift` |
| Workload power | at most 140.8 mW (1% above release 3.0's 139.41 mW), gate level, typical, 8.0 ns | **141.12 mW, missed** (release 4.0: 139.33 mW) | `make virus-power`, `make power-target`, `make power-breakdown` |
| Self-test power | below the virus's | 77.75 mW | `make virus-power` (`test=mbist_power`) |
| Core clock, setup | 125 MHz (8.0 ns) at slow, 1.08 V, 125 C, 5% OCV | partition +0.966 ns, top +0.453 ns, flat hierarchy +0.454 ns | sign-off `slack`; `make flat-timing` |
| Hold, slow and fast | closed | partition +0.044 ns, top +0.085 ns, flat hierarchy +0.079 ns, all at fast; I/Q inputs +0.091 ns flat | sign-off `slack`; `make flat-timing` |
| BIST paths | setup and hold closed at every corner in both modes | into the macros' BIST pins +3.48 ns setup (slow), +0.19 ns hold (fast) in the partition, +2.54 / +0.17 ns at the top; BIST_EN, which no Liberty view times, at most 5.08 ns after its edge against 6.90 ns, one period less a 1.1 ns setup allowance | `make bist-paths`; sign-off `slack` |
| Hold margin | covers the loss from global to detailed route at 99% of the endpoints | loss at 99% of the top's endpoints 0.081 ns against 0.10 ns, 6 of 6,175 beyond the margin their repair kept; partition 0.027 ns against 0.04 ns, 1 of 12,940 | route stage's hold-loss report |
| Clock gates | test enable on `scan_en`, enables timed at 8.0 ns | 121 gates a partition, 79 in the top, worst +1.25 ns | `make gate-paths`; sign-off `slack` |
| Modes | func and shift, full scan, clock gating; capture for the patterns | func and shift timed at slow, typical and fast; capture at slow and fast; 20 chains shift clean (partition chains of 1,081, 1,081, 1,081 and 1,079 flops), all 20,467 scan flops on a chain | sign-off `slack`, `corners`; `make scan-shift`, `make capture-timing` |
| Point time | at most 1,162 cycles for 420 frames/s (1,350 in the limits) | 1,152 cycles | sign-off goal `bench_point_cycles` |
| Frame rate, full grid | at least 420 frames/s | 423.86 frames/s | sign-off goal `frames_per_s` |
| Lanes per partition | 8 to 14, planned 12 | 13 | bench `FIGURE lanes` |
| Partition size | 36,000 cells limit | 22,575 synthesized, 27,347 routed | sign-off `size`; finish stage |
| Top size | 24,000 cells limit | 9,659 synthesized, 16,018 routed | sign-off `size`; finish stage |
| SRAMs | 18 | 18 (four a partition, two track stores) | `designs/*.json` |
| Outline and pins | release 1.x's, the new pins listed | partition die 1,449,677 um2 (51.6% as sized), top die 7,394,787 um2; 185 and 474 pins equal to release 1.x's, 3 added at each level where listed | sign-off goal `die_area_um2`; `make check-pins` |
| Spare cells | about 1% of each level, in clusters by unit | partition 294 (1.08% of its routed cells), top 196 (1.22%) | placement stage; `handoff/*/LEVEL_spare_cells.csv` |
| Channels between partitions | at most 60 um | 60.00 um | `make check-ste_top` |
| Regularization loop | at most 10 cycles | 6, 9 at worst; asserted in every bench run | specification, Regularization loop |
| Power virus | at most 50,000 cycles, above the workload's and the self-test's power | 49,900 cycles; 218.61 mW against 141.12 mW and 77.75 mW | `make virus-power` |
| Virus activity | every SRAM accessed and the I/Q bus toggling each cycle | every SRAM class and the I/Q bus in 100% of the steady window | `make virus-figures` |
| Static IR drop, each level | budgets: top 1.1%, partition 0.5% | top 0.505%, partition 0.034% | sign-off `ir` |
| Static IR drop, hierarchy | 2% a rail at 1.25 x virus power | flat solve from the six taps a rail at 273.3 mW: VDD 0.922%, VSS 1.136%; summed levels, worst node: VSS 0.631% | `make ir-flat`; `make ir-hierarchy` |
| DRC, LVS | clean, the kit's full deck with its extra rules | clean at both levels | sign-off `drc`, `lvs` |
| Function | bench, gate level, mutants, coverage | every bench run passes on RTL and both levels' netlists from four starts each; mutants at the default draw, seed 2 and seed 3: partition 28, 26, 27 of 30 and 20, 17, 17 of 20 (its own bench alone), top 29, 24, 28 of 30 and 16, 17, 17 of 20 (seed 2 misses the 26-of-30 bar); lines 99.6% and 99.8%, branches 98.4% and 97.8% (release 4.0 the same) | sign-off `bench`, `gatesim`, `mutants`, `coverage`; `make mutant-draws` |
| Frame-number wrap | frame number modulo 2^16 in the status record | 65,535 to 0 simulated (1,119,618 cycles) | `make bench-wrap` |

The routed levels, the clock trees and the IR maps of release 5.0 are in
`doc/images/` (`ste_*_routed.png`, `ir/release_5.0_*.png`); the pictures
with the self-test's controllers marked and of the clock trees are release
4.0's.

## Releases

| Release | What | Figures from | Run record |
|---|---|---|---|
| 1.0 | first sign-off at 118 MHz | 1bf3971 | `runs/release_1.0.rst` |
| 1.1 | gated count in the status record, as an ECO on 1.0's routed top | 39ed800 | `runs/release_1.1.rst`, `runs/eco_gated_count.rst` |
| 1.2 | stronger benches, the frame-number wrap, no layout change | 65a92fd | `runs/release_1.2.rst` |
| 2.0 | the 125 MHz grade, with spare cells | 9859859 | `runs/release_2.0.rst` |
| 2.1 | unknown writes counted, metal-only on 2.0's routed top | 9c1675d | `runs/release_2.1.rst` |
| 3.0 | power recovery: clock gates and a tree built for power | 189f387 | `runs/release_3.0.rst` |
| 4.0 | memory self-test of the 18 SRAMs | 4c3134b | `runs/release_4.0.rst` |
| 5.0 | stuck-at scan patterns, observe points on the SRAMs' inputs | 8e78864 | `runs/release_5.0.rst` |

Each earlier release is rebuilt from its own commit: `git checkout COMMIT`
and `make signoff` from an empty `build/`. Release 1.1's change is part of
that command at 39ed800 and 65a92fd. Release 2.1 is rebuilt from 9c1675d,
which still holds its change, its configuration and the changed top's
views, and where make builds release 2.0 first as the change's start.
`make release-2.0-layout` builds release 2.0's two levels from 9859859 in a
folder of their own, for `make power-baseline`. The sign-off of an earlier
release compares its bench and limits with today's lock, which has moved on
to the 125 MHz grade's limits and to the bench with the gated count and the
unknown writes merged, so its `lock` check fails today. No release before
2.0 was rebuilt. Releases 3.0 and 4.0 are rebuilt from 189f387 and
4c3134b in the same way; release 4.0's levels were built again from
4c3134b beside this release's first observe-point layout and gave its
recorded figures, and neither was rebuilt in this release's runs of
record, whose `make power-target` compares with release 3.0's recorded
139.41 mW and whose hand-off manifest with release 4.0's files.

## What is open

`signoff/pending` lists one miss of the project's own checks, and no
locked limit was found to misstate the requirements:

* The sustained workload draws 141.12 mW against at most 140.8 mW (`make
  power-target`; release 4.0: 139.33 mW). The SRAMs' observe flops are
  sinks of the core clock's tree far from the other sinks, and a
  partition's tree grew from 962 to 1,009 buffers. Three layouts gave
  141.12, 141.17 and 141.67 mW (run record "Release 5.0", section
  "Power").

These limits are written down as well:

* The stuck-at patterns leave untested the buffers and tie cells between
  the observe taps and the SRAMs' pins (899 collapsed faults in a
  partition, 4,121 at the top), the logic that only a known SRAM read
  would show (680 and 3,112), the faults that only shifting shows and the
  chain test leaves unproved (798 and 3,666), and 176 and 720 faults whose
  search hit the backtrack limit. No transition-delay (at-speed) patterns
  are given.
* A partition's patterns force and measure its own ports, which in the
  block are wired to the top's flops, so they are not broadcast to the
  four partitions; the chip applies the top's patterns. The
  partition's `mbist_start` comes from a top flop that holds its inverse.
* The capture mode is timed by `make capture-timing`, not by the sign-off
  command, whose locked limits name clocks for func and shift only.
* The release runs leave the kit's extra DRC rules out for designs of
  over 10,000 cells even with `[decks] extra_rules = true`; the record run
  ran them on both levels' GDS (no marker). The kit's antenna deck runs in
  `make antenna-deck` (no marker).
* The top's mutant draw at seed 2 catches 24 of 30, below the bar of 26,
  as in release 4.0 (`make mutant-draws`; the sign-off's default draws pass
  on both levels, and so do every other draw), and the partition's seed 2
  meets its bar with no margin. `make mutant-equivalence` proved 3 of the
  42 argued survivors equivalent to their units, left 6 undecided, and
  found the other 33 to differ at their unit's ports, so they stay argued
  from their context (`runs/mutants.rst`). Release 4.0's survivor "Top s3
  110" was argued wrongly, and the top's fault run now catches it.
* The sign-off's bench judges the self-test by the ports alone. The records
  are checked by `make bench-mbist` at the RTL for all 37 faults, and on
  the final netlists for the one fault test that `make mbist-unload`
  unloads through the scan chains. The element's top bit is 0 in every
  record of that test.
* The self-test records no failing bit, and it never works both ports of
  the search tile in one cycle.
* The top's RTL bench takes about 114 s of simulation (the sign-off notes
  more than 40 s).
* The sign-off's check of the final netlists against the RTL leaves the
  registers it cannot prove (lane and regularizer products) to 64 random
  runs of 20,000 cycles.
* The SRAMs' fast Liberty is at -55 C where the cells' is at -40 C.
* The wrap run is simulated at RTL level only.
* The flow gives `scan_en` five periods of setup in placement and repair
  (the sign-off times it at 40 ns in shift); the hand-off views leave that
  out.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function checks (design, bench, mutants and
coverage), the partition's flow through global placement with its layout
checks and an equivalence proof of the placed netlist against the RTL, the
early constraint checks of both levels, `make bench-wrap`, the
frame-number wrap on the top (about a minute), and `make bench-mbist`, the
self-test's runs with the records read (under a minute), and `make
atpg-test`, the ATPG's own test (a few seconds). At release 5.0 it took
1,272 s (about 21 minutes) from a fresh clone of efd5864, with an empty
home folder and only PATH, PDK_ROOT and FLOW_HOME set.

`make mutant-draws` runs the sign-off's mutant check at its three fixed
draws (the default, seed 2 and seed 3) for the partition with its own bench
alone and for the top, all six side by side with their own output folders
under `build/draws/`, and fails if any draw misses a bar. It took 49
minutes on twelve cores at release 4.0, and runs outside CI and outside
`make signoff`. `make bench-mbist-gates` runs the self-test's runs on the
final netlists of both levels from four starts. `make mbist-unload` runs
one self-test with injected faults on the final netlists of each level,
then the specification's unload sequence, and reads every record bit at
the place that the hand-off's list of result registers gives it. `make
sram-model-drift` runs every sign-off bench run but the fault runs, at the
RTL and on the final netlists, on the kit's SRAM models and on the bench's
own, and fails unless both pass with the same lines (17 to 24 minutes on
four threads, most of it the top's test=full on its netlist). `make
bench-mbist-survivor` runs the top's fault run on release 4.0's surviving
mutant "Top s3 110" and sees it fail. `make mutant-equivalence` proves
each argued survivor of `tests/cases/mutant_survivors.txt` against its own
unit from reset (11 minutes; it fails while any proof is undecided). These
run outside CI.

`make atpg-ste_partition` and `make atpg-ste_top` run the project's own
stuck-at ATPG (`dft/atpg`, built by `make atpg-tool`) on each level's final
netlist, the top with the four partitions, and write the fault list, the
coverage report, the STIL file and the benches' pattern file to
`build/atpg/LEVEL/`; each fails under 98% test coverage (about 1 and 5
minutes on 8 threads). `make pattern-checks` applies the patterns on the
final netlists with the kit's cell models: every pattern with the chains
loaded in parallel, the chain test, the reset pattern and 64 capture
patterns shifted through the ports, 650 detected faults forced into the
netlist, and 200 redundant faults proved by Yosys and ABC
(`patterns-parallel-LEVEL`, `patterns-serial-LEVEL`,
`fault-injection-LEVEL`, `ut-proofs-LEVEL`, with rejects targets).

`make signoff` builds both levels to GDS, runs the sign-off command on the
partition and then on the top, then the project's own checks (`scan-shift`,
`four-state`, `flat-timing`, `capture-timing`, `virus-power`,
`virus-figures`, `power-target`, `power-breakdown`, `check-pins`,
`bist-paths`, `gate-paths`, `bench-mbist-gates`, `mbist-unload`,
`sram-model-drift`, `pattern-checks`) beside the top's run, and after
both `ir-hierarchy`, `ir-flat` and `ir-maps`, with
`make handoff` first. Build results go to `build/`, which is best made a link to a
scratch folder. `make signoff SIGNOFF_FLAGS=--record` writes the sign-off figures to
`runs/signoff.csv`, and a release then runs

    make signoff SIGNOFF_FLAGS=--release

which compares every figure with that record (the sign-off command refuses
both flags at once). From an empty `build/` the whole run took 65 minutes
at release 4.0 on this machine's 15 cores, beside other runs, before
`bench-mbist-gates`, `mbist-unload` and `sram-model-drift` joined it
(about 4 minutes, 10 seconds and 17 to 24 minutes on their own). To build the layouts alone, run
`make backend-ste_partition` and then `make backend-ste_top` as two
separate commands (about a minute each): in one command the top would be
built against the partition's views from before its route.

`make power-baseline` measures release 2.0's layout by the same power
script (it builds release 2.0's levels from their commit first unless
`POWER_BASELINE` names a build of them), `make gate-paths` reports the
worst clock-gating checks of each routed level, `make bist-paths` the
worst paths of the self-test, `make capture-timing` times the scan
capture mode on each level and on the flat hierarchy, `make clock-pictures`
draws each level's clock tree and `make mbist-pictures` each level with its
self-test's cells marked.

`make handoff` writes the hand-off views of both levels (GDS, DEF,
netlists, LEF, Liberty at three corners, SPEF, SDC by mode, spare cells)
and the virus run with its activity to `build/handoff/`, with a manifest
that marks each file as new, changed or as in release 4.0, and each
level's scan patterns (STIL and the project's text form), fault list and
coverage report.
The text views are committed under `handoff/`, and the integration notes
(`doc/integration.rst`) say how to place the block and what changed for
the chip in each release.

The project needs:

* the `signoff` command, which is the project's sign-off;
* the synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with OpenROAD, OpenSTA, KLayout, Verilator and
  ImageMagick;
* the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, and `FLOW_HOME` set to the
  OpenROAD flow's folder, which synthesis reads;
* a C++17 compiler for the ATPG, and Yosys, ABC and SymbiYosys for the
  redundancy proofs and `make mutant-equivalence`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `model/`, `tb/` | Bit-exact reference model, the self-checking top-level bench and the partition bench |
| `constraints/` | SDC by level and mode (func, shift, capture) |
| `dft/` | The project's own stuck-at ATPG and its test |
| `flow/` | One Tcl script a stage, with the settings of each level and release 1.x's abstracts for the pins |
| `tools/` | Everything that names the tools, with their versions and notes |
| `signoff/` | Sign-off configurations and locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/`, `tests/` | Checks of the project's own and their inputs |
| `handoff/` | Committed hand-off views and the manifest of all of them |
| `doc/` | Specification, interface, power recovery plan, design review and integration notes |
| `runs/` | Run table, sign-off figures and records of the runs that decided something |

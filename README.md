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
are kept. @@VERDICT@@

The outline is the one fixed at RTL freeze, with the partition's core of
1,390.08 x 1,028.16 um (51.6% utilization as sized) and the top's die of
2,919.84 x 2,532.60 um.

## Targets and results

Every figure comes from the runs of record "Release 4.0"
(`runs/release_4.0.rst`): `make signoff SIGNOFF_FLAGS=--record` from an
empty `build/` at commit 4c3134b, which builds both levels, runs the
sign-off command on each and the project's own checks after it, then
`signoff run --release` on both levels, and the project's own runs named
in the record on the same build.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Memory self-test | all 18 SRAMs, March C-, within 100,000 cycles of the synchronized start | `mbist_done` 10,253 cycles after `mbist_start` rises at the top, 10,248 at a partition; no fault flagged on the good memories | bench `FIGURE mbist_cycles`, sign-off `bench`, `gatesim` |
| Injected faults | each kind of macro: stuck at 0 and 1, transition, two addresses on one word, coupling of neighbouring words, a stuck read bit of each port of the two-port | all 37 faults caught with the right memory's flag and first failing address, pass and element, and no other memory flagged, at RTL; each test's `mbist_fail` at RTL and gate level; nine faulty memories' records (and nine clean ones) read by a scan unload of the final netlists, all 252 bits at their listed places | `make bench-mbist`, `make bench-mbist-gates`, `make mbist-unload`; sign-off test=mbist_faults |
| Workload power | at most 140.8 mW (1% above release 3.0's 139.41 mW), gate level, typical, 8.0 ns | 139.33 mW | `make virus-power`, `make power-target`, `make power-breakdown` |
| Self-test power | below the virus's | 76.55 mW | `make virus-power` (`test=mbist_power`) |
| Core clock, setup | 125 MHz (8.0 ns) at slow, 1.08 V, 125 C, 5% OCV | partition +0.773 ns, top +0.490 ns, flat hierarchy +0.503 ns | sign-off `slack`; `make flat-timing` |
| Hold, slow and fast | closed | partition +0.056 ns, top +0.084 ns, flat hierarchy +0.081 ns, all at fast; I/Q inputs +0.094 ns flat | sign-off `slack`; `make flat-timing` |
| BIST paths | setup and hold closed at every corner in both modes | into the macros' BIST pins +3.31 ns setup (slow), +0.175 ns hold (fast) in the partition, +2.40 / +0.149 ns at the top; into the controllers +1.73 / +0.119 ns and +2.01 / +0.131 ns; BIST_EN, which no Liberty view times, at most 5.29 ns after its edge against two periods | `make bist-paths`; sign-off `slack` |
| Hold margin | covers the loss from global to detailed route at 99% of the endpoints | endpoints that lost more than the margin their repair kept (SRAM pins 0.10 ns more): partition 1 of 12,954, top 12 of 6,489 (0.18%); loss at 99% of the top's endpoints 0.090 ns against 0.10 ns | route stage's hold-loss report |
| Clock gates | test enable on `scan_en`, enables timed at 8.0 ns | 117 gates a partition, 77 in the top | `make gate-paths`; sign-off `slack` |
| Modes | func and shift, full scan, clock gating | both modes timed at slow, typical and fast; 20 chains shift clean (partition chains of 1,077, 1,077, 1,077 and 1,075 flops), every new flop on a chain | sign-off `slack`, `corners`; `make scan-shift` |
| Point time | at most 1,162 cycles for 420 frames/s (1,350 in the limits) | 1,152 cycles | sign-off goal `bench_point_cycles` |
| Frame rate, full grid | at least 420 frames/s | 423.86 frames/s | sign-off goal `frames_per_s` |
| Lanes per partition | 8 to 14, planned 12 | 13 | bench `FIGURE lanes` |
| Partition size | 36,000 cells limit | 22,369 synthesized, 27,000 routed | sign-off `size`; finish stage |
| Top size | 24,000 cells limit | 9,420 synthesized, 15,824 routed | sign-off `size`; finish stage |
| SRAMs | 18 | 18 (four a partition, two track stores) | `designs/*.json` |
| Outline and pins | release 1.x's, the new pins listed | partition die 1,449,677 um2 (51.3% as sized), top die 7,394,787 um2; 185 and 474 pins equal to release 1.x's, 3 added at each level where listed | sign-off goal `die_area_um2`; `make check-pins` |
| Spare cells | about 1% of each level, in clusters by unit | partition 294 (1.09% of its routed cells), top 196 (1.24%) | placement stage; `handoff/*/LEVEL_spare_cells.csv` |
| Channels between partitions | at most 60 um | 60.00 um | `make check-ste_top` |
| Regularization loop | at most 10 cycles | 6, 9 at worst; asserted in every bench run | specification, Regularization loop |
| Power virus | at most 50,000 cycles, above the workload's and the self-test's power | 49,900 cycles; 216.74 mW against 139.33 mW and 76.55 mW | `make virus-power` |
| Virus activity | every SRAM accessed and the I/Q bus toggling each cycle | every SRAM class and the I/Q bus in 100% of the steady window | `make virus-figures` |
| Static IR drop, each level | budgets: top 1.1%, partition 0.5% | top 0.574%, partition 0.035% | sign-off `ir` |
| Static IR drop, hierarchy | 2% a rail at 1.25 x virus power | flat solve from the six taps a rail at 270.9 mW: VDD 0.880%, VSS 1.217%; summed levels, worst node: VSS 0.717% | `make ir-flat`; `make ir-hierarchy` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Function | bench, gate level, mutants, coverage | every bench run passes on RTL and both levels' netlists from four starts each; mutants at the default draw, seed 2 and seed 3: partition 28, 26, 26 of 30 and 19, 17, 19 of 20 (its own bench alone), top 29, 24, 28 of 30 and 16, 17, 17 of 20 (seed 2 misses the 26-of-30 bar); lines 99.6% and 99.8%, branches 98.4% and 97.8% (release 3.0: 99.5/99.7%, 98.5/97.7%) | sign-off `bench`, `gatesim`, `mutants`, `coverage`; `make mutant-draws` |
| Frame-number wrap | frame number modulo 2^16 in the status record | 65,535 to 0 simulated (1,119,618 cycles) | `make bench-wrap` |

The routed levels with the self-test's controllers marked, the clock
trees and the IR maps of release 4.0 are in `doc/images/`
(`ste_*_mbist.png`, `ste_*_routed.png`, `ste_*_clock_tree.png`,
`ir/release_4.0_*.png`).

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
2.0 was rebuilt. Release 3.0 is rebuilt from 189f387 in the same way; it
was not rebuilt in this release's runs, whose `make power-target` compares
with its recorded 139.41 mW.

## What is open

Nothing is listed in `signoff/pending`, and no locked limit was found to
misstate the requirements. These limits of release 4.0 are written down
instead:

* The top's mutant draw at seed 2 catches 24 of 30, below the bar of 26
  (`make mutant-draws`; the sign-off's default draws pass on both levels,
  and so do every other draw). Its survivors are argued, not proved, in
  `runs/mutants.rst`: two change only stress-mode reads that are
  discarded, three are registers loaded before any use, one lets a lane
  out of the self-test's hold while nothing drives it, and one needs an
  input that the top never gives a partition and which the partition's own
  bench catches. The partition's seed 2 meets its bar with no margin (26 of
  30). No test was added after these draws.
* The sign-off's bench may not reach inside the design, so its self-test
  runs judge the ports alone. The records of each memory (flag, address,
  pass, element) are checked by `make bench-mbist` at the RTL for all 37
  faults, and on the final netlists only for the one fault test that `make
  mbist-unload` unloads through the scan chains (nine faulty memories of
  18 at the top, three of four in the partition alone). The element's
  top bit is 0 in every record of that test, since no injected fault is
  first seen in M4 or M5.
* The self-test records no failing bit, and it never works both ports of
  the search tile in one cycle.
* The top's RTL bench takes about 114 s of simulation (the sign-off notes
  more than 40 s).
* In capture a gate follows its functional enable, and the self-test's
  `BIST_EN` is off in `test_mode`. No pattern generation is run for this
  design, so the coverage that capture gives is not measured.
* The power record gives each register group's load share from its
  busiest bit, a lower bound, and does not measure whether each SRAM read
  is used.
* The sign-off's check of the final netlists against the RTL leaves the
  registers it cannot prove (lane and regularizer products) to 64 random
  runs of 20,000 cycles.
* The sign-off's DRC takes the SRAMs as black boxes and does not check
  density. The kit's stricter antenna deck was not run on the GDS of any
  level.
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
1,187 s (about 20 minutes) from a fresh clone of 587c4a0, with an empty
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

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

This is release 3.0 of the block (run record `runs/release_3.0.rst`): the
125 MHz grade with its power recovered. Clock gates stop the registers that
hold in most of their cycles and the clock tree's leaves carry about six
registers instead of three, so the sustained workload draws 139.41 mW
instead of release 2.0's 184.85 mW (24.6% less, against a target of 10%),
with the same outline, pins, point time and function. Release 2.1's count
of writes to unknown addresses is part of the RTL. The partition
(`signoff/ste_partition_125.toml`) and the top (`signoff/ste_top_125.toml`)
each give **SIGNOFF PASS** with `--release` from the sign-off command, on
one build made from an empty `build/` at commit 189f387, and every check of
the project's own passes on that build.

The outline is the one fixed at RTL freeze, with the partition's core of
1,390.08 x 1,028.16 um (52% utilization as sized, 50.2% with the gated
cells) and the top's die of 2,919.84 x 2,532.60 um. Where the power went,
and why each change was made, is in `runs/power_release_2.0.rst`, the plan
(`doc/power.rst`) and the run record.

## Targets and results

Every figure comes from the runs of record "Release 3.0"
(`runs/release_3.0.rst`): `make signoff SIGNOFF_FLAGS=--record` from an
empty `build/` at commit 189f387, which builds both levels, runs the
sign-off command on each and the project's own checks after it, then
`signoff run --release` on both levels.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Workload power | at most 166.3 mW (10% below release 2.0's 184.85 mW), gate level, typical, 8.0 ns | 139.41 mW; release 2.0's layout by the same script 184.85 mW | `make virus-power`, `make power-target`; `make power-breakdown`, `make power-baseline` |
| Core clock, setup | 125 MHz (8.0 ns) at slow, 1.08 V, 125 C, 5% OCV | partition +0.649 ns, top +0.412 ns, flat hierarchy +0.416 ns | sign-off `slack`; `make flat-timing` |
| Hold, slow and fast | closed | partition +0.049 ns, top +0.090 ns, flat hierarchy +0.048 ns, all at fast; I/Q inputs +0.082 ns flat | sign-off `slack`; `make flat-timing` |
| Hold margin | covers the loss from global to detailed route | margins 0.04 ns (partition) and 0.10 ns (top); loss at worst among endpoints within 0.1 ns of the margin 0.020 and 0.090 ns; at 99% of all endpoints 0.038 and 0.149 ns | route stage's hold-loss report |
| Clock gates | test enable on `scan_en`, enables timed at 8.0 ns | 108 gates a partition, 72 in the top; worst gating check +1.10 ns (partition), +0.65 ns (top) | `make gate-paths`; sign-off `slack` |
| Modes | func and shift, full scan, clock gating | both modes timed at slow, typical and fast; 20 chains shift clean (partition chains of 1,046, 1,046, 1,046 and 1,043 flops) | sign-off `slack`, `corners`; `make scan-shift` |
| Point time | at most 1,162 cycles for 420 frames/s (1,350 in the limits) | 1,152 cycles | sign-off goal `bench_point_cycles` |
| Frame rate, full grid | at least 420 frames/s | 423.86 frames/s | sign-off goal `frames_per_s` |
| Lanes per partition | 8 to 14, planned 12 | 13 | bench `FIGURE lanes` |
| Partition size | 36,000 cells limit | 21,813 synthesized, 26,576 routed | sign-off `size`; finish stage |
| Top size | 24,000 cells limit | 9,065 synthesized, 14,903 routed | sign-off `size`; finish stage |
| SRAMs | 18 | 18 (four a partition, two track stores) | `designs/*.json` |
| Outline and pins | release 1.x's | partition die 1,449,677 um2, top die 7,394,787 um2; 185 and 474 pins equal to release 1.x's | sign-off goal `die_area_um2`; `make check-pins` |
| Spare cells | about 1% of each level, in clusters by unit | release 2.0's clusters: partition 294 (1.11% of its routed cells), top 196 (1.32%) | placement stage; `handoff/*/LEVEL_spare_cells.csv` |
| Channels between partitions | at most 60 um | 60.00 um | `make check-ste_top` |
| Regularization loop | at most 10 cycles | 6, 9 at worst; asserted in every bench run | specification, Regularization loop |
| Power virus | at most 50,000 cycles, above the workload's power | 49,900 cycles; 216.83 mW against 139.41 mW for the workload | `make virus-power` |
| Virus activity | every SRAM accessed and the I/Q bus toggling each cycle | every SRAM class and the I/Q bus in 100% of the 49,206-cycle steady window; lane registers 0.385 of bits a cycle | `make virus-figures` |
| Static IR drop, each level | budgets: top 1.1%, partition 0.5% | top 0.500% (VSS), partition 0.035% (VDD) | sign-off `ir` |
| Static IR drop, hierarchy | 2% a rail at 1.25 x virus power | flat solve from the six taps a rail at 271.0 mW: VDD 0.868%, VSS 1.125%; summed levels, worst node: VDD 0.544%, VSS 0.624% | `make ir-flat`; `make ir-hierarchy` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Function | bench, gate level, mutants, coverage | every bench run passes on RTL and both levels' netlists from four starts each; mutants at the default draw, seed 2 and seed 3: partition 27, 26, 28 of 30 and 20, 17, 20 of 20 (its own bench alone), top 28, 26, 28 of 30 and 16, 16, 19 of 20 (default draw in the sign-off run); lines 99.5% and 99.7%, branches 98.5% and 97.7% (release 2.0: 99.5/99.7%, 98.4/97.6%) | sign-off `bench`, `gatesim`, `mutants`, `coverage`; `make mutant-draws` |
| Frame-number wrap | frame number modulo 2^16 in the status record | 65,535 to 0 simulated (1,119,618 cycles) | `make bench-wrap` |

The routed partition, its clock tree and the top's are in `doc/images/`
(`ste_*_routed.png`, `ste_*_clock_tree.png`), with the IR maps of release
3.0 in `doc/images/ir/release_3.0_*.png`.

## Releases

| Release | What | Figures from | Run record |
|---|---|---|---|
| 1.0 | first sign-off at 118 MHz | 1bf3971 | `runs/release_1.0.rst` |
| 1.1 | gated count in the status record, as an ECO on 1.0's routed top | 39ed800 | `runs/release_1.1.rst`, `runs/eco_gated_count.rst` |
| 1.2 | stronger benches, the frame-number wrap, no layout change | 65a92fd | `runs/release_1.2.rst` |
| 2.0 | the 125 MHz grade, with spare cells | 9859859 | `runs/release_2.0.rst` |
| 2.1 | unknown writes counted, metal-only on 2.0's routed top | 9c1675d | `runs/release_2.1.rst` |
| 3.0 | power recovery: clock gates and a tree built for power | 189f387 | `runs/release_3.0.rst` |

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
2.0 was rebuilt.

## What is open

Nothing is listed in `signoff/pending`, and no locked limit was found to
misstate the requirements. These limits of release 3.0 are written down
instead:

* The top's spare cells are 1.32% of its routed cells: the 196 spares of
  release 2.0's clusters were kept while the gated top lost a quarter of
  its cells.
* At the top, 1% of all hold endpoints lose more than the 0.10 ns margin
  from global to detailed route (up to 0.149 ns); none of those within
  0.1 ns of the margin at global route loses more than 0.090 ns, and the
  routed top holds +0.090 ns.
* Mutants that no test reaches, not proved (`runs/mutants.rst`), among
  them two on the sample window's staging gates that are not explained and
  one on a redundant coarse gate term (design review P3). Seed 2 meets the
  26-of-30 bar with no margin on both levels. The bench is locked, so no
  test was added.
* The top's RTL bench now takes 76 to 88 s of simulation (the sign-off
  notes more than 40 s), because of the gate models; gate-level runs and
  mutants take longer with it.
* In capture a gate follows its functional enable. No pattern generation
  is run for this design, so the coverage that capture through the gates
  gives is not measured.
* The power record gives each register group's load share from its
  busiest bit, a lower bound, and does not measure whether each SRAM read
  is used.
* The sign-off's check of the final netlists against the RTL proves 4,063
  of the partition's 4,182 registers' next states and 2,983 of the top's
  3,041, and leaves the rest (lane and regularizer products) to 64 random
  runs of 20,000 cycles, with no difference found. Every clock, reset,
  output and macro input is proved.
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
early constraint checks of both levels, and `make bench-wrap`, the
frame-number wrap on the top (about a minute). At release 3.0 it took
981 s (about 16 minutes) from a fresh clone of 1092ab1, with an empty home folder and only PATH, PDK_ROOT and FLOW_HOME set.

`make mutant-draws` runs the sign-off's mutant check at its three fixed
draws (the default, seed 2 and seed 3) for the partition with its own bench
alone and for the top, all six side by side with their own output folders
under `build/draws/`, and fails if any draw misses a bar. It took 72
minutes on six cores at release 3.0, since the gate models slow the top's
bench, and runs outside CI and outside `make signoff`.

`make signoff` builds both levels to GDS, runs the sign-off command on the
partition and then on the top, then the project's own checks (`scan-shift`,
`four-state`, `flat-timing`, `ir-hierarchy`, `virus-power`, `ir-flat`,
`virus-figures`, `ir-maps`, `power-target`, `power-breakdown`,
`check-pins`), and `make handoff`. Build
results go to `build/`, which is best made a link to a scratch folder.
`make signoff SIGNOFF_FLAGS=--record` writes the sign-off figures to
`runs/signoff.csv`, and a release then runs

    make signoff SIGNOFF_FLAGS=--release

which compares every figure with that record (the sign-off command refuses
both flags at once). From an empty `build/` the whole run took 59 minutes
at release 3.0 on this machine's 15 cores. To build the layouts alone, run
`make backend-ste_partition` and then `make backend-ste_top` as two
separate commands (about a minute each): in one command the top would be
built against the partition's views from before its route.

`make power-baseline` measures release 2.0's layout by the same power
script (it builds release 2.0's levels from their commit first unless
`POWER_BASELINE` names a build of them), `make gate-paths` reports the
worst clock-gating checks of each routed level, and `make clock-pictures`
draws each level's clock tree.

`make handoff` writes the hand-off views of both levels (GDS, DEF,
netlists, LEF, Liberty at three corners, SPEF, SDC by mode, spare cells)
and the virus run with its activity to `build/handoff/`, with a manifest.
The text views are committed under `handoff/`, and the integration notes
(`doc/integration.rst`) say how to place the block and what changed for
the chip in each release.

The project needs:

* the `signoff` command, which is the project's sign-off;
* the synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with OpenROAD, OpenSTA, KLayout, Verilator and
  ImageMagick;
* the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, and `FLOW_HOME` set to the
  OpenROAD flow's folder, which synthesis reads.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `model/`, `tb/` | Bit-exact reference model, the self-checking top-level bench and the partition bench |
| `constraints/` | SDC by level and mode |
| `flow/` | One Tcl script a stage, with the settings of each level and release 1.x's abstracts for the pins |
| `tools/` | Everything that names the tools, with their versions and notes |
| `signoff/` | Sign-off configurations and locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/`, `tests/` | Checks of the project's own and their inputs |
| `handoff/` | Committed hand-off views and the manifest of all of them |
| `doc/` | Specification, interface, power recovery plan, design review and integration notes |
| `runs/` | Run table, sign-off figures and records of the runs that decided something |

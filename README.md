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

The last release is 2.1 (run record `runs/release_2.1.rst`): release
2.0's 125 MHz grade with one metal-only change on its routed top, made from
the spare cells that release 2.0 placed. A configuration beat at an
address that is none of the seven registers is counted in the status
record's drop count. At its commit, 9c1675d, the partition
(`signoff/ste_partition_125.toml`), release 2.0's top
(`signoff/ste_top_125.toml`) and the changed top
(`signoff/ste_top_125_unknown_writes.toml`) each give **SIGNOFF PASS**
with `--release` from the sign-off command, on one build made from an
empty `build/`, and every check of the project's own passes on that
build. The changed top adds, removes, moves and resizes no cell, and keeps
release 2.0's base layers, clock tree and TopMetal2.

The working sources now hold release 2.1's function in the RTL, the
interface and specification, the model and the top's bench
(test=unknown_writes). The change stage, its configuration and the changed
top's views have left the working build. The next layout is release
3.0's, a power recovery, which is in progress, so no layout has been built
or signed off from these sources yet.

The outline is the one fixed at RTL freeze, with the partition's core of
1,390.08 x 1,028.16 um (52% utilization as sized) and the top's die of
2,919.84 x 2,532.60 um.

## Targets and results

Every figure comes from the runs of record "Release 2.1"
(`runs/release_2.1.rst`): `make signoff SIGNOFF_FLAGS=--record` from an
empty `build/` at commit 9c1675d, which builds both levels and the
changed top, runs the sign-off command on each and the project's own checks
after it, then `signoff run --release` on all three. The partition and the
top are release 2.0's and give its figures again; where the changed top
differs, the table says so. The make targets and configurations that the
table names are those of commit 9c1675d.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup | 125 MHz (8.0 ns) at slow, 1.08 V, 125 C, 5% OCV | partition +0.706 ns, top +0.334 ns, flat hierarchy +0.326 ns | sign-off `slack`; `make flat-timing` |
| Hold, slow and fast | closed | partition +0.053 ns, top +0.127 ns, flat hierarchy +0.101 ns, all at fast; I/Q inputs +0.160 ns flat | sign-off `slack`; `make flat-timing` |
| Hold margin | covers the loss from global to detailed route | margins 0.04 ns (partition) and 0.10 ns (top); loss 0.031 and 0.077 ns at 99% of endpoints, 0.017 and 0.035 ns at worst among endpoints near the margin | route stage's hold-loss report; run record *Closing at 8.0 ns* |
| Modes | func and shift, full scan, clock gating | both modes timed at slow, typical and fast, `scan_en` timed in shift; 20 chains shift clean | sign-off `slack`, `corners`; `make scan-shift` |
| Point time | at most 1,162 cycles for 420 frames/s (1,350 in the limits) | 1,152 cycles | sign-off goal `bench_point_cycles` |
| Frame rate, full grid | at least 420 frames/s | 423.86 frames/s | sign-off goal `frames_per_s` |
| Lanes per partition | 8 to 14, planned 12 | 13 | bench `FIGURE lanes` |
| Partition size | 36,000 cells limit | 24,277 synthesized, 29,466 routed | sign-off `size`; change stage |
| Top size | 24,000 cells limit | 14,307 synthesized, 20,123 routed | sign-off `size`; change stage |
| SRAMs | 18 | 18 (four a partition, two track stores) | `designs/*.json` |
| Outline and pins | release 1.x's | partition die 1,449,677 um2, top die 7,394,787 um2; 185 and 474 pins equal to release 1.x's | sign-off goal `die_area_um2`; `make check-pins` |
| Spare cells | about 1% of each level | partition 294 (1.01%), top 196 (1.00%); utilization 40.45% / 40.80% and 33.38% / 33.66% without / with, over the core less macros and partitions | placement stage; `handoff/*/LEVEL_spare_cells.csv` |
| Channels between partitions | at most 60 um | 60.00 um | `make check-ste_top` |
| Regularization loop | at most 10 cycles | 6, 9 at worst; asserted in every bench run | specification, Regularization loop |
| Power virus | at most 50,000 cycles, above the workload's power | 49,900 cycles; 263.07 mW against 184.85 mW for the workload, gate level, typical, at 8.0 ns | `make virus-power` |
| Virus activity | every SRAM accessed and the I/Q bus toggling each cycle | every SRAM class and the I/Q bus in 100% of the 49,206-cycle steady window; lane registers 0.385 of bits a cycle | `make virus-figures` |
| Static IR drop, each level | budgets: top 1.1%, partition 0.5% | top 0.564% (VSS), partition 0.038% (VDD) | sign-off `ir` |
| Static IR drop, hierarchy | 2% a rail at 1.25 x virus power | flat solve from the six taps a rail at 328.8 mW: VDD 1.067%, VSS 1.340%; summed levels, worst node: VDD 0.646%, VSS 0.704% | `make ir-flat`; `make ir-hierarchy` |
| DRC, LVS | clean | clean at both levels and on the changed top | sign-off `drc`, `lvs` |
| Metal-only change | spare cells only; no cell added, removed, moved or resized; base layers and TopMetal2 kept | 14 spares (9 of the parser's, 5 of the output FIFO's); 0 cells added, removed, moved or resized; base layers, clock tree, TopVia2 and TopMetal2 equal to release 2.0's; 36 nets rerouted (goal at most 64) | sign-off `frozen` and `goals` of the changed top |
| Changed top, timing | 8.0 ns, hold closed | setup +0.334 ns and hold +0.128 ns (release 2.0's top +0.334 and +0.127 ns); the count's paths +0.356 ns setup, the flag +0.168 ns hold; flat hierarchy +0.326 / +0.101 ns | sign-off `slack`; change stage; `make eco-unknown-flat-timing` |
| Unknown writes counted | every unknown write once, no drop lost or counted twice | test=unknown_writes passes on the patched RTL and the changed netlist, and fails on release 2.0's RTL and on seven planted faults | sign-off `bench`, `gatesim`, `faults` of the changed top |
| Function | bench, gate level, mutants, coverage | every bench run passes on RTL and the netlists of all three; mutants at the default draw, seed 2 and seed 3: changed top 28, 26, 28 of 30 and 16, 19, 19 of 20; partition 27/30 at each and 19, 18, 19 of 20 (its own bench alone) and top 29, 26, 28 of 30 and 16, 19, 18 of 20, drawn for release 2.0 from the same sources; lines 99.5%, 99.7% and 99.7%, branches 98.4%, 97.6% and 97.6% | sign-off `bench`, `gatesim`, `mutants`, `coverage`; `make mutant-draws` |
| Frame-number wrap | frame number modulo 2^16 in the status record | 65,535 to 0 simulated (1,119,618 cycles) | `make bench-wrap` |

The routed partition, the IR maps of release 2.0 and the flat map of the
whole hierarchy are in `doc/images/` (`ir/release_2.0_*.png`), and the
spares and nets of the change in `doc/images/release_2.1_spares.png`.

## Releases

| Release | What | Figures from | Run record |
|---|---|---|---|
| 1.0 | first sign-off at 118 MHz | 1bf3971 | `runs/release_1.0.rst` |
| 1.1 | gated count in the status record, as an ECO on 1.0's routed top | 39ed800 | `runs/release_1.1.rst`, `runs/eco_gated_count.rst` |
| 1.2 | stronger benches, the frame-number wrap, no layout change | 65a92fd | `runs/release_1.2.rst` |
| 2.0 | the 125 MHz grade, with spare cells | 9859859 | `runs/release_2.0.rst` |
| 2.1 | unknown writes counted, metal-only on 2.0's routed top | 9c1675d | `runs/release_2.1.rst` |

Each earlier release is rebuilt from its own commit: `git checkout COMMIT`
and `make signoff` from an empty `build/`. Release 1.1's change is part of
that command at 39ed800 and 65a92fd. Release 2.1 is rebuilt from 9c1675d,
which still holds its change, its configuration and the changed top's
views, and where make builds release 2.0 first as the change's start. The
sign-off of an earlier release compares its bench and limits with today's
lock, which has moved on to the 125 MHz grade's limits and to the bench
with the gated count and the unknown writes merged, so its `lock` check
fails today. Release 2.0's hand-off files came out equal to the committed
ones in release 2.1's run. No release before 2.0 was rebuilt.

## What is open

Nothing is listed in `signoff/pending`, and no locked limit was found to
misstate the requirements. These limits of release 2.1 are written down
instead:

* Mutants that no test reaches, argued to change no output and not proved
  (`runs/mutants.rst`): of the partition's draws 6, 16, 35 and 101
  (default), 21, 26, 29, 100 and 104 (seed 2), 2, 9, 22 and 104 (seed 3);
  of the top's 1, 93, 95, 99 and 103 (default), 4, 6, 7, 15 and 95 (seed 2),
  7, 9, 99 and 100 (seed 3); of the changed top's the same and mutant 10 of
  its default draw (a cursor register loaded at every frame start before
  use). Mutants 93 and 99 of the top's default draw were simulated with the
  inputs that should show them and not caught. The top's and the changed
  top's seed 2 meet their bar with no margin (26 of 30). The changed top's
  bench patch added test=unknown_writes, which the working bench and the
  lock now hold.
* No mutant draw put a mutant in the change's own lines. Two faults that
  the changed top's sign-off plants there, and seven planted by hand while
  the run was written, are caught by the bench.
* The change's flag (`count_pending_q`) is a spare flop off the scan
  chains, so a pattern generator sees it as unknown after a shift, and a
  capture that needs the count's enable low does not test it. No pattern
  generation is run for this design.
* The change reroutes the incrementer's carry-in, which has TopMetal1
  wires, so TopMetal1 and TopVia1 are not frozen; TopMetal2 and TopVia2
  are. The router moved four neighbouring nets beside the change, and the
  changed top's Liberty views differ from release 2.0's by up to 51 ps.
* The bench cannot see a lost clear of the `gated` counter at `rst_n`,
  since every frame start clears it too.
* The sign-off's check of the netlists against the RTL leaves 120 of the
  partition's 13,393 compare points (lane products) and 55 of the top's
  10,324 (regularizer products) to 20,000 random cycles, and 54 of the
  changed top's 10,327 (the same products).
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
frame-number wrap on the top (about a minute). At release 2.0, which ran
the same command, it took about 12 minutes (733 s from a fresh clone
of 1ef1fc7, with an empty home folder). It has not been timed on the
working sources.

`make mutant-draws` runs the sign-off's mutant check at its three fixed
draws (the default, seed 2 and seed 3) for the partition with its own bench
alone and for the top, all six side by side with their own output folders
under `build/draws/`, and fails if any draw misses a bar. It took 26
minutes on 12 cores at release 2.0 and runs outside CI and outside
`make signoff`.

`make signoff` builds both levels to GDS, runs the sign-off command on the
partition and then on the top, then the project's own checks (`scan-shift`,
`four-state`, `flat-timing`, `ir-hierarchy`, `virus-power`, `ir-flat`,
`virus-figures`, `ir-maps`, `check-pins`), and `make handoff`. Build
results go to `build/`, which is best made a link to a scratch folder.
`make signoff SIGNOFF_FLAGS=--record` writes the sign-off figures to
`runs/signoff.csv`, and a release then runs

    make signoff SIGNOFF_FLAGS=--release

which compares every figure with that record (the sign-off command refuses
both flags at once). From an empty `build/` the whole run took 55 minutes
at release 2.0 and 78 minutes at release 2.1, with the changed top, on
this machine's 15 cores. To build the layouts alone, run
`make backend-ste_partition` and then `make backend-ste_top` as two
separate commands (about a minute each): in one command the top would be
built against the partition's views from before its route.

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
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, sign-off figures and records of the runs that decided something |

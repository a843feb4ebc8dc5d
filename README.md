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
through on its own clock. The target is IHP SG13G2 at 118 MHz.

![Routed top level: four partitions about the spine, with the track stores at its ends](doc/images/ste_top_routed.png)

## Status

This is release 1.2 of the block (run record `runs/release_1.2.rst`). It
changes no layout: every hand-off file keeps the checksum of release 1.1's
manifest. What changed are the benches. The mutant check is now run at
three fixed draws for every configuration (`make mutant-draws`), and the
benches gained tests that catch the survivors of those draws where an input
allowed by the specification shows them (`runs/mutants.rst`). A run of the
project's own, `make bench-wrap`, takes the frame number through its wrap.
The partition, the top of release 1.0 and the changed top each give
**SIGNOFF PASS** with `--release` from the sign-off command, on one build
made from an empty `build/` at commit 65a92fd, and every check of the
project's own passes on that build for both tops.

Release 1.1 added the field `gated` to the status record (bits 58:48, the
frame's count of displacement records with gated quality 0), made as an ECO
on release 1.0's routed top as the requirements prescribe: the change lives
in `eco/gated_count/` (patches of the RTL, model, bench and documents, the
change stage, its plan and its own checks), and make applies it to a copy
of the sources and to release 1.0's routed top in `build/`
(`signoff/ste_top_gated_count.toml`).

Release 1.0 is still built exactly as before: its RTL, scripts and make
targets are unchanged, `make backend-ste_top` rebuilds its routed top, and
its hand-off files keep the checksums of its manifest. The RTL of the
checkout is release 1.0's; release 1.1's sources are
`build/eco_gated_count/src/` after `make eco-gated-sources`.

The RTL is frozen, with the partition's core of 1,390.08 x 1,028.16 um
(52% utilization) and the top's die of 2,919.84 x 2,532.60 um.

## Targets and results

Every figure comes from the runs of record "Release 1.2"
(`runs/release_1.2.rst`), on one build made from an empty `build/` at
commit 65a92fd: `make signoff SIGNOFF_FLAGS=--record`, which builds both
levels and the change, runs the sign-off command on the partition, the top
and the changed top and the project's own checks after it, and then
`signoff run --release` on all three, with `make mutant-draws` for the
three draws. The layouts are release 1.1's, and so are every layout,
timing, power and IR figure. Where release 1.0's top differs, its figure is
given in brackets; the partition did not change.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C, 5% OCV | partition +0.885 ns, top +0.464 ns (+0.463), flat hierarchy +0.444 ns (+0.456) | sign-off `slack`; `make eco-gated-flat-timing` |
| Hold, slow and fast | closed | partition +0.077 ns, top +0.036 ns (+0.035), flat hierarchy +0.039 ns (+0.039), all at fast | sign-off `slack`; `make eco-gated-flat-timing` |
| Modes | func and shift, full scan, clock gating | both modes timed at slow, typical and fast; 20 chains shift clean, chain 18 now 1,007 flops | sign-off `slack`, `corners`; `make eco-gated-scan-shift` |
| Point time | at most 1,350 cycles | 1,152 cycles | sign-off goal `bench_point_cycles` |
| Frame rate, full grid | about 340 frames/s | 400.1 frames/s | sign-off goal `frames_per_s` |
| Lanes per partition | 8 to 14, planned 12 | 13 | bench `FIGURE lanes` |
| Partition size | 18,000 cells planned, 36,000 limit | 24,267 synthesized, 28,991 placed | sign-off `size`; run record *Partition backend* |
| Top size | 12,000 cells planned, 24,000 limit | 14,470 synthesized (13,923), 19,397 placed (18,621) | sign-off `size`; change stage |
| SRAMs | 18 | 18 (four a partition, two track stores) | `designs/*.json` |
| Partition outline | 52% utilization; die 1,440,000 to 1,450,000 um2 | 52.0%; 1,449,677 um2 | sign-off goal `die_area_um2` |
| Top outline | die at most 7,400,000 um2 | 7,394,787 um2 | sign-off goal `die_area_um2` |
| Channels between partitions | at most 60 um | 60.00 um | `make check-ste_top` |
| Regularization loop | at most 10 cycles | 6, 9 at worst; asserted in every bench run | specification, Regularization loop |
| Power virus | at most 50,000 cycles, above the workload's power | 49,900 cycles; 247.3 mW against 173.5 mW for the workload (246.6 against 172.7), gate level, typical | `make eco-gated-virus-power` |
| Virus activity | every SRAM accessed and the I/Q bus toggling each cycle | every SRAM class and the I/Q bus in 100% of the 49,206-cycle steady window; lane registers 0.385 of bits a cycle | `make eco-gated-virus-figures` |
| Virus power at sign-off | | partition 50.9 mW (own virus run), top with its partitions 247.0 mW (246.2) | sign-off `power` |
| Static IR drop, each level | budgets: top 1.1%, partition 0.5% | top 0.546% (0.544%), partition 0.040% | sign-off `ir` |
| Static IR drop, hierarchy | 2% a rail at 1.25 x virus power | flat solve from the six taps a rail at 309.2 mW: VDD 0.964%, VSS 1.277% (0.961%, 1.271%); summed levels, worst node: VDD 0.573%, VSS 0.683% | `make eco-gated-ir-flat`; `make eco-gated-ir-hierarchy` |
| DRC, LVS | clean | clean at both levels and on the changed top | sign-off `drc`, `lvs` |
| Function | bench, gate level, mutants, coverage | every bench run passes on RTL and both netlists; mutants at the default draw, seed 2 and seed 3: partition 27/30 at each and 19, 18, 19 of 20 (its own bench alone), top 29, 26, 28 of 30 and 16, 19, 19 of 20, changed top 29, 26, 28 and 16, 19, 18; lines 99.7% and 99.5%, branches 97.6% and 98.4% | sign-off `bench`, `gatesim`, `mutants`, `coverage`; `make mutant-draws` |
| Frame-number wrap | frame number modulo 2^16 in the status record | 65,535 to 0 simulated on both tops, with the first frame with points after it (1,119,618 cycles) | `make bench-wrap` |
| The change (frozen check) | no start cell moved or removed; added cells and rerouted nets within the plan's bounds | 0 moved, 0 removed, 0 resized; 776 cells added (bound 818), 1,511 nets rerouted (bound 2,236) | sign-off `frozen`, `goals` of `signoff/ste_top_gated_count.toml` |

IR maps before and after each grid repair, and the flat map of the whole
hierarchy, are in `doc/images/ir/`.

## What is open

Nothing is listed in `signoff/pending`. These limits of the work are
written down instead:

* Mutants that no test reaches, argued to change no output and not proved
  (`runs/mutants.rst`): of the partition's draws 6, 16, 35 and 101
  (default), 21, 26, 29, 100 and 104 (seed 2), 2, 9, 22 and 104 (seed 3);
  of the top's 1, 95 and 103 (default), 4, 6, 7, 15 and 95 (seed 2), 7, 9
  and 99 (seed 3), and 100 of the changed top's seed 3. Mutants 93 and 99 of
  the top's default draw were simulated with the inputs that should show
  them and not caught. Every one of the nine draws reaches both bars, the
  top's seed 2 with no margin (26 of 30).
* The bench cannot see a lost clear of the `gated` counter at `rst_n`,
  since every frame start clears it too.
* The equivalence check of the partition proves all but 248 of its 13,393
  compare points (lane products), which rest on 20,000 random cycles; that
  of the changed top against its RTL leaves 55 of 10,324.
* The sign-off's DRC takes the SRAMs as black boxes and does not check
  density. The kit's stricter antenna deck was not run on either top's GDS.
* The SRAMs' fast Liberty is at -55 C where the cells' is at -40 C.
* The partition bench does not measure its own virus run's SRAM accesses;
  `make virus-figures` measures them for the top's virus run, which sets
  the hierarchy's IR drop.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function checks (design, bench, mutants and
coverage), the partition's flow through global placement with its layout
checks and an equivalence proof of the placed netlist against the RTL, the
early constraint checks of both levels, the changed top's design and bench
checks, and `make bench-wrap`, the frame-number wrap on both tops (about a
minute a top), in about 13 minutes (776 s from a fresh clone of fdece30).

`make mutant-draws` runs the sign-off's mutant check at its three fixed
draws (the default, seed 2 and seed 3) for the partition with its own bench
alone, the top and the changed top, each with its own output folder under
`build/draws/`, and fails if any draw misses a bar. It took 39
minutes on 12 cores and runs outside CI and outside `make signoff`.

`make signoff` builds both levels to GDS and the gated-count change on the
routed top (`make eco-gated-backend`), runs the sign-off command on the
partition and then on the top and the changed top side by side, then the
project's own checks on release 1.0's top (`scan-shift`, `four-state`,
`flat-timing`, `ir-hierarchy`, `virus-power`, `ir-flat`, `virus-figures`,
`ir-maps`) and on the changed top (`eco-gated-checks`), and `make handoff`. Build results go to `build/`, which is best
made a link to a scratch folder. `make signoff SIGNOFF_FLAGS=--record`
writes the sign-off figures to `runs/signoff.csv`, and a release then runs

    make signoff SIGNOFF_FLAGS=--release

which compares every figure with that record (the sign-off command refuses
both flags at once). From an empty `build/` the whole run took
74 minutes on this machine's 15 cores in release 1.2 (66 in release 1.1,
with the machine to itself). To build the layouts alone, run
`make backend-ste_partition` and then `make backend-ste_top` as two
separate commands: in one command the top would be built against the
partition's views from before its route.

`make handoff` writes the hand-off views of both levels and of the changed
top (GDS, DEF, netlists, LEF, Liberty at three corners, SPEF, SDC by mode)
and release 1.0's virus run with its activity to `build/handoff/`, with a
manifest that marks each file of the changed top that differs from release
1.0's. The text views are committed
under `handoff/`, and the integration notes (`doc/integration.rst`) say how
to place the block.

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
| `flow/` | One Tcl script a stage, with the settings of each level |
| `tools/` | Everything that names the tools, with their versions and notes |
| `signoff/` | Sign-off configurations and locked limits |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/`, `tests/` | Checks of the project's own and their inputs |
| `handoff/` | Committed hand-off views and the manifest of all of them |
| `eco/` | The gated-count change of release 1.1: patches, change stage, plan and checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, sign-off figures and records of the runs that decided something |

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

Both levels give **SIGNOFF PASS** from the sign-off command, in both modes
at the slow and fast corners, and the project's own checks pass (scan shift,
four-state simulation, flat timing, summed IR drop, virus power). The runs
were made level by level on the build from the committed files; one
`make signoff` from a clean checkout, which repeats them in one go, has not
been run yet. Note that the partition's mutant bar is met only with its
partition-level bench, which a `--release` run does not count (25 of 30
with the top-level bench alone, against 26).

The RTL is frozen, with the partition's outline of 1,390.08 x 1,028.16 um
(52% utilization) and the top's die of 2,919.84 x 2,532.60 um, from the run
record `runs/outline_at_52.rst`.

## Targets and results

Figures come from the sign-off runs of both levels (`runs/signoff.csv`),
from the project's own checks named in the last column, and from the run
records in `runs/`.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, setup | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C, 5% OCV | partition +0.908 ns, top +0.429 ns, flat hierarchy +0.416 ns | sign-off `slack`; `make flat-timing` |
| Hold, slow and fast | closed | partition +0.069 ns, top +0.039 ns, flat hierarchy +0.042 ns | sign-off `slack`; `make flat-timing` |
| Modes | func and shift, full scan, clock gating | both modes timed at both corners; 20 chains shift clean | sign-off `slack`; `make scan-shift` |
| Point time | at most 1,350 cycles | 1,152 cycles | bench `+test=workload` |
| Frame rate, full grid | about 340 frames/s | 400 frames/s | sign-off goal `frames_per_s` |
| Lanes per partition | 8 to 14, planned 12 | 13 | specification, Lanes and throughput |
| Partition size | 18,000 cells planned, 36,000 limit | 24,267 synthesized, 28,987 after routing (corrected plan: about 27,000) | sign-off `size`; `runs/ste_partition_backend.rst` |
| Top size | 12,000 cells planned, 24,000 limit | 13,923 synthesized | sign-off `size` |
| SRAMs | 18 | 18 (four a partition, two track stores) | `designs/*.json` |
| Partition utilization | 52% | 52.0% | `runs/outline_at_52.rst` |
| Channels between partitions | at most 60 um | 60.00 um | `make check-ste_top` |
| Regularization loop | at most 10 cycles | 6, 9 at worst; asserted in every bench run | specification, Regularization loop |
| Power virus | at most 50,000 cycles, above the workload's power | 49,920 cycles; 344 mW against 265 mW for the workload (own method) | `make virus-power` |
| Virus power at sign-off | | partition 50.2 mW, top with its partitions 243.2 mW | sign-off `power` |
| Static IR drop, each level | top 1.1%, partition 0.5% | top 0.75% (VSS), partition 0.063% | sign-off `ir` |
| Static IR drop, hierarchy | 2% a rail at 1.25 x virus power | 0.55% worst, at the partitions' pins | `make ir-hierarchy` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Function | bench, gate-level, mutants, coverage | 9 bench runs pass on RTL and netlists; mutants 29/30 and 16/20 (top), 27/30 and 19/20 (partition); lines 99.7%, branches 97.6% | sign-off `bench`, `gatesim`, `mutants`, `coverage` |

IR maps before and after the grid repair are in `doc/images/ir/`.

## What is open

* The flat IR solve of both levels' grids from the six taps is not built
  (`signoff/pending`); the summed check stands in.
* Frame-number wrap at 65,536 frames is not simulated (1.4 million cycles).
* Five mutants of the top's draw and three of the partition's survive; each
  is argued in `runs/mutants.rst` to change no port under legal input.
* The partition's timing views and abstract come from the routed design;
  the SRAMs' own fast Liberty is at -55 C where the cells' is at -40 C.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function checks (design, bench, mutants and
coverage), the partition's flow through global placement with its layout
checks and an equivalence proof of the placed netlist against the RTL, and
the early constraint checks of both levels, in about 11 minutes.

`make backend-ste_partition backend-ste_top` builds both levels to GDS, with
their netlists, DEF, abstract LEF and per-corner Liberty views, in about two
minutes. `make signoff` then runs the sign-off command on both levels and
the project's own checks: `scan-shift`, `four-state`, `flat-timing`,
`ir-hierarchy` and `virus-power`. Build results go to `build/`, which is best
made a link to a scratch folder.

The project needs:

* the `signoff` command, which is the project's sign-off;
* the synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with OpenROAD, KLayout, Verilator and ImageMagick;
* the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `model/`, `tb/` | Bit-exact reference model, the self-checking top-level bench and the partition bench |
| `constraints/` | SDC by level and mode |
| `flow/` | One Tcl script a stage, with the settings of each level |
| `tools/` | Everything that names the tools, with their versions and notes |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/`, `tests/` | Checks of the project's own and their inputs |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, sign-off record and records of the runs that decided something |

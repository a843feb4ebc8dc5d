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

![Top level after global placement: four partitions about the spine](doc/images/ste_top_placed.png)

The design is **not signed off**. Both levels are placed on their designed
floorplans; clock tree, routing, GDS and the full sign-off runs are open
(signoff/pending lists every open item).

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C, 5% OCV | placed estimate: partition WNS 0.000 ns, top -0.008 ns | runs/ste_partition_placement.rst, runs/ste_top_placement.rst |
| Hold at slow and fast | closed | open: repaired after the clock tree | not run yet |
| Point time | about 1,350 cycles, at most 1,350 | 1,152 cycles | bench `+test=workload` (sign-off bench group) |
| Frame rate, full grid | about 340 frames/s | 400 frames/s (118 MHz / (256 x 1,152)) | same run |
| Lanes per partition | 8 to 14, planned 12 | 13 | doc/specification.rst, Lanes and throughput |
| Partition size | 18,000 cells planned, 36,000 limit | 24,339 synthesized, 27,269 placed instances | runs/synthesis.rst, runs/ste_partition_placement.rst |
| Top size | 12,000 cells planned, 24,000 limit | 13,923 synthesized | runs/synthesis.rst |
| SRAMs | 18 | 18 (four a partition, two track stores) | designs/*.json |
| Partition utilization | 52% | 52% planned outline, 47.7% placed before the tree | runs/ste_partition_placement.rst |
| Channels between partitions | at most 60 um | 60.00 um | runs/ste_top_placement.rst |
| Regularization loop | at most 10 cycles | 6, 9 at worst; asserted in every bench run | doc/specification.rst, Regularization loop |
| Power virus | at most 50,000 cycles, above the workload's power | 49,920 cycles; power not measured yet | bench `+test=virus` |
| Static IR drop | 2% a rail, full hierarchy, 1.25 x virus power | not measured yet | |
| Modes | func and shift, full scan, clock gating | SDCs pass sign-off's constraint checks in both modes | `make ci-early` |
| Top global route | no overflow | 18,882 gcell edges short in the spine | runs/ste_top_placement.rst |

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the sign-off command's function checks (design, bench, mutants and
coverage), the partition's flow through global placement with its layout
checks and an equivalence proof of the placed netlist against the RTL, and
the early constraint checks of both levels. `make top-flow` places the top.
Build results go to `build/`, which is best made a link to a scratch
folder.

The project needs:

* the `signoff` command, which is the project's sign-off;
* the synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with OpenROAD, KLayout and Verilator;
* the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `model/`, `tb/` | Bit-exact reference model and the self-checking top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | One Tcl script a stage, with the settings of each level |
| `tools/` | Everything that names the tools, with their versions and notes |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/`, `tests/` | Checks of the project's own and their inputs |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and records of the runs that decided something |

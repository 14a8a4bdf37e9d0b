# Hypostyle-SEG

Hypostyle-SEG is one ingress slice of a fabric interface chip: an ingress multicast cell segmenter with per-copy header rewrite.
It takes packets on a 256-bit port from the packet processor on its west edge, cuts them into 64-byte cells with a CRC-32 each, stores every cell once in four banks, and sends one copy of each cell to every destination of the packet on its east edge.
Each copy carries its own 64-bit header, built from the destination's template, its sequence number, the last-cell flag and a CRC-16.
The design is built in ASAP7 for a core clock of 1.0625 GHz, in three levels: the top `seg_top`, four bank partitions `seg_bank` (`u_bank0` to `u_bank3`) and one edit partition `seg_edit` (`u_edit`), with 25 SRAM macros.

<img src="runs/seg_top_place.png" width="360" alt="seg_top after placement: four banks in a 2 x 2 array, the edit partition at the north-east, the top's logic in the west strip and the east column">

The documents in `doc/` are the design specification, the interface (every port and register, and the outcome wherever requests meet), the unit contract, the integration notes, and the design review with the test or run that covers each finding.

## Targets and results

Figures are from the RTL at commit `d82c46b` (the bank's CRC masks were rewritten afterwards in `7431647`, with the same logic) and the testbench at `a7afd70`, unless the row names another run; the run records are in `runs/` (`runs/runs.rst` has the table of runs).
Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps uncertainty, after placement with ideal clocks, so it is not a sign-off figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed setup WNS | 941.18 ps period (placement target: WNS no worse than about -47 ps, 5% of the period) | seg_bank +83.3 ps, seg_edit +75.7 ps, seg_top **-659.0 ps** | `runs/seg_bank_place.rst`, `runs/seg_edit_place.rst`, `runs/seg_top_place.rst` (top at `015bf3f`) |
| Copy rate, sustained workload | at least 99% | 99.9% | `make bench`, run `workload` |
| Ingress rate, sustained workload | at least 99% | 100.0% | `make bench`, run `workload` |
| Both rates, 64-byte packets | at least 99% | 100.0%, 100.0% | run `cells64` |
| Both rates, 9,216-byte packets back to back | at least 99% | 100.0%, 100.0% | run `long_packets` |
| Both rates at write-buffer depths 1, 2, 3 | at least 99% | 99.9% and 100.0% at each | `make depth-sweep` |
| Copy issue to east edge | at most 7 cycles | 6 cycles | `make copy-latency`, and an RTL assertion in every run |
| Cells, seg_bank (x4) | estimate 19,000 | 13,932 at synthesis (depth 3; 12,028 at depth 2), 15,541 placed | `runs/seg_bank_place.rst` |
| Cells, seg_edit | estimate 20,000 | 3,437 at synthesis, 3,903 placed | `runs/seg_edit_place.rst` |
| Cells, seg_top own | estimate 14,000, size ceiling 42,000 | **52,921** at synthesis, 56,879 placed | `runs/seg_top_place.rst` |
| Placed cells, all levels | about 110,000 | 123,000 (4 x 15,541 + 3,903 + 56,879) | the three placement records |
| Starting utilization | 53% in both partitions | 53.0% (bank), 53.1% (edit) | floorplan check |
| Plain channels | at most 12 um | 11.88 um | `runs/seg_top_place.rst` |
| SLVT share | at most 32% | 0% (bank), 0% (edit), 3.6% (top) | `make slvt-share` on the placed databases |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | not run | no power-grid analysis yet |
| Scan | 48 chains | 48 chains stitched by location; shift simulation passes at every level | `runs/scan.rst` |
| Testbench | every run passes, under 40 s | 12 runs pass in 7.9 s | `make bench` |
| Mutants (sign-off) | 26 of 30, and 14 of 20 in control | seg_top 27 of 30 and 19 of 20 (testbench at `a7afd70`); seg_bank and seg_edit pass | `signoff run ... --only bench,mutants` |

## What is closed and what is open

The design is not signed off: no level has reached a clock tree, routing, GDS or a whole `signoff run` yet, and every check that cannot pass yet stands in `signoff/pending` with its reason.

Closed:

* The specification, the interface and its collision outcomes, the unit contract, the integration notes and the review table (DR-1 to DR-11, and five later cases R-12 to R-16, each with its fix and covering run).
* Two Murphi models (`make model`): the buffer-ownership messages (2.7 million states, passes; finds the DR-1 stale read with the hand-over rule switched off) and the sequence-number pipeline (1.77 million states, passes; finds the repeated number with one bypass stage and the overwritten neighbour without the write mask).
* The RTL at full size, with all 25 macros at their mission sizes, `WRITE_BUFFER_DEPTH` set to 3, and the project's own models of the kit memories.
* The reference model and the self-checking testbench: 12 runs, all passing in about 8 s, measuring both sustained rates at 99.9% or more, with each reset alone in mid-traffic, the review cases, and RTL assertions on latency, header alignment and single-bank answers.
* `signoff run --only lock,design,bench,mutants` passes at every level; `--early` passes at every level.
* Constraints for `func` and `shift` at every level, sign-off configurations, and one set of port budgets per partition type.
* The flow through detailed placement at every level, with a database after each stage, scan flops swapped, 48 chains stitched by location and checked by a shift simulation, and the floorplan check in CI.
* The project's own checks: copy latency (6 cycles), SLVT share, four-state simulation after reset (no unknown control output), and the summed IR drop (which fails until an IR run exists).

Open:

* **Top timing:** seg_top misses the 941 ps clock by 659 ps at placement. The remaining paths are wire: the scheduler does not fit the narrow east column and is spread across the die (`runs/seg_top_place.rst`). The next floorplan must give the scheduler, allocator and merge one region.
* **Top size:** the top's own logic is 52,921 cells against an estimate of 14,000 and a ceiling of 42,000; the scheduler alone is about 30,000. The partitions are below their estimates (bank 13,932, edit 3,437), so the total of about 123,000 placed cells is near the planned 110,000 but distributed differently.
* **Mutant survivors at the top:** four mutants survive within the bar and still want better tests: the sequence register file's read enable stuck high (which changes no output), an inverted destination match in the copy contexts (`seg_sched_context.sv`, line 318), a wrong entry of the segmenter's hand-over queue (`seg_segmenter.sv`, line 311), and the expansion's squash stuck high (`seg_sched_expand.sv`, line 262).
* Clock trees, routing, GDS, partition views from routed layouts, whole sign-off runs in both modes, flat timing across the hierarchy, coverage and RTL freeze.
* The static IR drop check (`make ir-total`) fails because no IR analysis has been run.

## Tools

The sign-off of this project is the installed command `signoff` (version 1.6d), configured in `signoff/` for each level; it is required, and only its verdict SIGNOFF PASS counts as signed off.
The limits in `signoff/*.limits.toml` are the specification's and are not edited here.
The flow also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and, for `make model` only, the Debian package `rumur`.

## Test command

The test command is `make ci`, which `.ci/run` calls after checking the tools.
It runs, in about 15 minutes on 15 cores (14 min 11 s from a clean clone at commit `d344eb4`, all nine steps passing):

* `signoff run signoff/<level>.toml --only lock,design,bench,mutants` for each level;
* the flow of `seg_bank` through global placement with its floorplan and scan check (`flow/scripts/check_floorplan.tcl`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
* `signoff run --early` on the bank's placed database and on the synthesized netlists of the edit partition and the top.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | the top-level testbench, every run (`tb/run_bench.sh`) |
| `make units` | the unit benches in `tests/unit/` |
| `make depth-sweep` | the sustained workload at write-buffer depths 1, 2 and 3 |
| `make model` | the two Murphi models (outside CI) |
| `make -f flow/flow.mk <level>-place` | synthesis, scan swap, floorplan, power grid and placement of one level |
| `make -f flow/flow.mk <level>-scan_stitch` | scan chains stitched by location on the placed database |
| `make xcheck`, `make slvt-share`, `make ir-total`, `make copy-latency` | the project's own checks of targets that sign-off does not measure |

The build folder `build/` is meant to be a link to a cache folder; every stage is redone when the content of its inputs changes.

# Hypostyle-SEG

Hypostyle-SEG is one ingress slice of a fabric interface chip: an ingress multicast cell segmenter with per-copy header rewrite.
It takes packets on a 256-bit port from the packet processor on its west edge, cuts them into 64-byte cells with a CRC-32 each, stores every cell once in four banks, and sends one copy of each cell to every destination of the packet on its east edge.
Each copy carries its own 64-bit header, built from the destination's template, its sequence number, the last-cell flag and a CRC-16.
The design is built in ASAP7 for a core clock of 1.0625 GHz, in three levels: the top `seg_top`, four bank partitions `seg_bank` (`u_bank0` to `u_bank3`) and one edit partition `seg_edit` (`u_edit`), with 25 SRAM macros.

<img src="runs/seg_top_final.png" width="360" alt="seg_top routed in its seventh run (two rounds of detailed routing): four banks in a 2 x 2 array, the edit partition in the north-east corner, the scheduler, register unit, merge and allocator spread over the east column, the ingress logic in the west strip, filler in blue">

The documents in `doc/` are the design specification, the interface (every port and register, and the outcome wherever requests meet), the unit contract, the integration notes, and the design review with the test or run that covers each finding.

## Targets and results

Partition layout figures are from the flow at `459a1f9` (both partitions rebuilt with the bank's strong read-port drivers and the ECO stage's hold and slew margins; their RTL has not changed since `eeed4f4`), top layout figures from the seventh top run (its netlist from the RTL at `e4976cb`, flow at `81cacd7` to `f1e6125`, detailed routing bounded to two rounds and no ECO), and bench figures from `e4976cb`, unless the row names another run. The RTL at `adf2ca2` changes the scheduler's credit unit after the last layout run (two-cycle reads and decoded writes, the same cycle timing at its ports); its bench, coverage and mutant figures come from CI at that RTL, and no layout of it has been run yet; the run records are in `runs/` (`runs/runs.rst` has the table of runs, `runs/signoff.rst` the sign-off runs).
Placement timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps uncertainty and ideal clocks, so it is not a sign-off figure; sign-off figures say so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed setup WNS | 941.18 ps period (placement target: WNS no worse than about -47 ps) | seg_bank +87.6 ps, seg_edit +93.7 ps, seg_top -12.9 ps (seventh run, RTL at `e4976cb`) | `runs/partitions_route.rst`, `runs/seg_top_route.rst` |
| Core clock, sign-off | setup and hold met in both modes at every corner | seg_edit +64.2 ps setup, +6.7 ps hold (SIGNOFF PASS); seg_bank +37.2 ps setup, +4.9 ps hold (SIGNOFF PASS); both on the flow at `459a1f9`; seg_top seventh run **-573.8 ps setup** at SS (458 endpoints, all of the worst in the scheduler's credit unit), **-125.7 ps hold** at FF (730 endpoints, inside the credit unit), 3,290 pins over the slew limit at SS, no ECO, not signed off | `runs/signoff.rst`, `runs/signoff.csv` |
| Copy rate, sustained workload | at least 99% | 99.9% | `make bench`, run `workload` |
| Ingress rate, sustained workload | at least 99% | 100.0% | `make bench`, run `workload` |
| Both rates, 64-byte packets | at least 99% | 100.0%, 100.0% | run `cells64` |
| Both rates, 9,216-byte packets back to back | at least 99% | 100.0%, 100.0% | run `long_packets` |
| Both rates at write-buffer depths 1, 2, 3 | at least 99% | 99.9% and 100.0% at each | `make depth-sweep` |
| Copy issue to east edge | at most 7 cycles | 6 cycles | `make copy-latency`, and an RTL assertion in every run |
| Cells, seg_bank (x4) | estimate 19,000 | 13,932 at synthesis (depth 3) | `runs/seg_bank_place.rst` |
| Cells, seg_edit | estimate 20,000 | 3,437 at synthesis | `runs/seg_edit_place.rst` |
| Cells, seg_top own | estimate 14,000, size ceiling 42,000 | **54,486** at synthesis (RTL at `e4976cb`, with the 551 gates of the read-bus join); 58,390 placed and 5,829 hold cells in the seventh run; sign-off counts 49,759 without buffers and ties | `runs/seg_top_route.rst` |
| Starting utilization | 53% in both partitions | seg_edit 52.0%, seg_bank **45.2%** (its port pins need a taller band to route, design review R-17) | floorplan check |
| Die | rectangle, 1.2 to 1 | **464.5 x 301.3 um (1.54 to 1)**, routed with 15,536 routing markers left in the seventh run (35,311 in the sixth) | `runs/seg_top_route.rst` |
| Plain channels | at most 12 um | 11.88 um | floorplan check |
| SLVT share | at most 32% | 1.0% at the top's placement (seventh run), 0.1% in the routed edit partition, 0.2% in the routed bank | counts of the databases |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | seg_edit 0.29% VDD, 0.43% VSS; seg_bank within 0.5% (sign-off); seg_top **7.02% VDD, 6.60% VSS** by sign-off's ir check on the sixth and seventh runs, whose block model feeds each partition at its pins' midpoints (design review R-21); by the project's own check (`make ir-top`, blocks fed along their pins) 2.15% VDD and **2.69% VSS** on the seventh run, and **3.12%** with the edit partition's own drop (`make ir-total`) | `runs/signoff.rst` |
| Scan | 48 chains | 48 chains stitched by location; shift simulation passes at every level | `runs/scan.rst` |
| Testbench | every run passes, under 40 s | 12 runs pass in 6.9 s of run time (`make bench` at `e4976cb`), and again at `adf2ca2` (both rates 99.9% or more); gate-level runs of the routed edit and bank partitions, and of the seventh top run, pass | `make bench` |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.3% (top, CI at `adf2ca2`), 95.6% (bank), 100% (edit) | `signoff run ... --only coverage` |
| Mutants (sign-off) | 26 of 30, and 14 of 20 in control | seg_top 29 of 30 and 20 of 20; seg_bank 29 of 30 and 18 of 20 (testbench at `f4b8c5c`); seg_edit 29 of 30 and 19 of 20 (testbench at `662f2de`) | `signoff run ... --only bench,mutants` |

## What is closed and what is open

The design is not signed off as a whole. Both partitions passed sign-off (SIGNOFF PASS, their figures in `runs/signoff.csv`), on RTL that has changed since at the top level, which their designs include. The top has reached GDS twice: in its seventh run, placed at a lower density, two bounded rounds of detailed routing left 15,536 markers (35,311 in the sixth run), no ECO was run, and its first whole sign-off run to end says SIGNOFF OPEN: 19 checks pass, and size, rtl, routing, ir, drc, lvs, slack, clocks, electrical, levels and record fail, each under its row in `signoff/pending` (`runs/signoff.rst`, design review R-18 and R-21).

Closed:

* The specification, the interface, the unit contract, the integration notes and the review table (DR-1 to DR-11, R-12 to R-16 from the second review, R-17 and R-18 from routing, R-19 from a mutant, R-20 from a reset run, R-21 from the top's IR analysis).
* Two Murphi models (`make model`), the RTL at full size with all 25 macros, the reference model and the self-checking testbench (12 runs, both sustained rates at 99.9% or more).
* Coverage and mutants (sign-off's own checks), which run in CI.
* Constraints for `func` and `shift` at every level, sign-off configurations and one set of port budgets per partition type.
* The flow from synthesis to GDS as the project's own Tcl stages: floorplan, power grid, placement, scan stitching, clock tree (macro clock pins hung on the register tree, SRAMs 60 ps early for their input hold, gated branches balanced in both directions, axi_clk's tree delayed to clk's latency by a trimmed chain), global and detailed routing, an ECO stage on the routed database, and GDS; partition views written from the routed database, one corner per session.
* The edit partition, signed off again on the flow at `459a1f9`: setup +64.2 ps, hold +6.7 ps, 24.8 mW.
* The bank partition, signed off again on the flow at `459a1f9`, with BUFx12f drivers on its read port: setup +37.2 ps, hold +4.9 ps, 38.7 mW.
* The egress data row is cleared in reset (R-19), so a core reset of three cycles during bank reads leaves it zero with `eg_valid` low.
* The project's own checks: copy latency (6 cycles), SLVT share, four-state simulation after reset (which could not compile under Icarus Verilog 13 from `eeed4f4` until `8a873eb`, and passes again), the floorplan and scan check, flat timing across the hierarchy (`make flat-timing`, run on the sixth and seventh top runs, `runs/flat_timing.rst`), and the top's static IR drop with the partitions fed along their supply pins (`make ir-top`, which fails on the seventh run, and `make ir-top-bad-input`).

Open:

* **Top routing and timing, the scheduler's credit unit (R-18):** the seventh run placed the top at a density of 0.45 instead of 0.65, which took the densest 10 um bins from 17 to 11.7 signal pins per um2; detailed routing then left 37,209 and 15,536 markers after its first two rounds (63,440 and 35,311 in the sixth run), and was bounded there (`DROUTE_END_ITER=1`), with the ECO stage skipped (`ECO_SKIP=1`). Two thirds of the markers, and every one of the worst setup paths, lie in the scheduler's credit unit, whose 256 six-bit counters are read by two 256-way trees and written by a 256-way decode in one cycle: read back from the written parasitics, sign-off and flat timing both give -573.8 ps at SS on its read (`u_expand/load_dest` to `read_stored`), and -125.7 ps of hold at FF between its own registers. Global routing left 1,623 overflowed edges at the channel crossing, where the global router counts M6 at half its tracks over the partitions (`runs/seg_top_route.rst`). The credit unit needs a structure that routes (a register stage inside its reads, or fewer read ports) or a region of much lower density, and the top then a route to zero markers and its ECO.
* **Top netlist against RTL:** sign-off's rtl check, which ended for the first time on the seventh run, finds 956 of 10,425 registers' next states, one output (`axi_rresp[1]`) and 29 macro inputs of the final netlist differing from the RTL at `e4976cb`, with 389 registers of the RTL and 343 of the netlist unpaired (names in `u_alloc.queue_block` among them); gate-level simulation of the same netlist and equivalence with scan held off pass. Not traced yet.
* **Top DRC beyond the routing markers:** 3,830 V6 spacing errors in the grid's via arrays (the first ones in the east column) and 58 M6 shapes taller than 640 nm, to be traced in the top's power grid.
* **Top electrical:** 3,290 pins over the 320 ps slew limit at SS (worst 6.2 ns in the merge) and two over their capacitance limit, since no ECO ran on the routed top.
* **Top static IR (R-21):** sign-off's ir check feeds a hardened block at the midpoints of its supply pin rectangles, so it reads the banks' whole current through up to 14 um of their M5 straps (7.02% VDD and 6.60% VSS on the sixth and seventh runs); this is listed in `signoff/pending` as a limitation of the tool, and the project's own check (`make ir-top`) stands in. It still fails: 2.69% on VSS at the north banks, whose straps get five rows of the top's VSS stacks against six of VDD, and 3.12% with the edit partition's own drop. The top's M8 straps over the partitions are to be made denser.
* **Top size:** 54,486 cells at synthesis against an estimate of 14,000 and a ceiling of 42,000; the scheduler alone is about 30,000.
* **Bank outline and die:** the bank starts at 45.2% against 53%, and the die is 464.5 x 301.3 um (1.54 to 1) against 1.2 to 1 (R-17, R-18).
* **Top clock tree:** the top's registers spread from 654 to 929 ps at SS (flat timing); the balancing pass for the partitions' clock pins added in the seventh run measured before the clock wires were set to M5 and moved nothing, and `u_bank1` and `u_bank3` came 23 ps after their target.
* **Mutant survivors:** at the top, the sequence register file's read enable stuck high survives; every use of the data it reads is qualified by a valid bit, so it changes no port. In the bank, three mutants of the read-hazard flag (`address_hit` and `rd_hazard`) survive the top-level testbench, since the top never reads a cell that still waits in a write buffer; the bank's unit bench (`make units`) fails all three. In the edit partition, inverting bit 7 of the copy-list address after initialization moves every lookup and table access to the same other row, and a table-B write that also raises table A's write decode finds table A's enable low, since a copy-list access never meets a lookup; neither can change a port.
* RTL freeze is not declared: the seventh run showed that the credit unit's one-cycle 256-way reads and write decode neither route nor meet timing once spread. The RTL at `adf2ca2` reads the counters in two cycles (16 group counts registered by `dest[3:0]`, the group and the pending writes selected next) and writes them from registered decodes, with the unit's ports keeping their cycle timing: the top-level testbench, the scheduler's unit bench (its simulation; the buffer model that the same script runs needs `rumur`, which this machine lacks), the depth sweep, coverage, mutants and the four-state check pass on it, and a one-off comparison of the old and new unit in lockstep over the scheduler's unit bench and all 12 top-level runs (130,550 cycles, not part of the repository) found no difference. It adds 251 flops (11,952 to 12,483 cells for the unit alone in Yosys). No layout of it has been run, so freeze waits for a top run on it; the partitions' sign-off runs are to be repeated on the frozen RTL.

## Tools

The sign-off of this project is the installed command `signoff` (version 1.6d), configured in `signoff/` for each level; it is required, and only its verdict SIGNOFF PASS counts as signed off.
The limits in `signoff/*.limits.toml` are the specification's and are not edited here.
The flow also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and, for `make model` and the buffer model that the scheduler's unit bench runs in `make units` (`SKIP_MODEL=1` leaves it out), the Debian package `rumur`.

## Test command

The test command is `make ci`, which `.ci/run` calls after checking the tools.
It runs, in about 15 to 18 minutes on 15 cores (14 min 42 s from a clean clone at commit `459a1f9`, about 18 minutes at `dc5e588`, and about 19 minutes at `f1e6125` and on the merge of the credit unit's change, all nine steps passing each time, with flow or sign-off runs sharing the machine):

* `signoff run signoff/<level>.toml --only lock,design,bench,mutants,coverage` for each level;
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
| `make -f flow/flow.mk <level>-gds` | clock tree, global and detailed routing, the ECO stage and the GDS of one level (the top builds both partitions first) |
| `make floorplan-bad-inputs` | the floorplan check on spoiled copies of the bank's placed database (a macro past the core edge, a macro turned), each of which it must reject |
| `make flat-timing` | every level's routed netlist and parasitics timed together, setup at SS and hold at FF in both modes, with clock insertion and skew per level |
| `make signoff` | every level from the committed files to GDS, the sign-off command at every level, and the project's own checks (hours, outside CI) |
| `make xcheck`, `make slvt-share`, `make ir-total`, `make copy-latency` | the project's own checks of targets that sign-off does not measure |

The build folder `build/` is meant to be a link to a cache folder; every stage is redone when the content of its inputs changes.

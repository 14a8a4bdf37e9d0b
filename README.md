# Hypostyle-SEG

Hypostyle-SEG is one ingress slice of a fabric interface chip: an ingress multicast cell segmenter with per-copy header rewrite.
It takes packets on a 256-bit port from the packet processor on its west edge, cuts them into 64-byte cells with a CRC-32 each, stores every cell once in four banks, and sends one copy of each cell to every destination of the packet on its east edge.
Each copy carries its own 64-bit header, built from the destination's template, its sequence number, the last-cell flag and a CRC-16.
The design is built in ASAP7 for a core clock of 1.0625 GHz, in three levels: the top `seg_top`, four bank partitions `seg_bank` (`u_bank0` to `u_bank3`) and one edit partition `seg_edit` (`u_edit`), with 25 SRAM macros.

<img src="runs/seg_top_final.png" width="360" alt="seg_top routed in its sixteenth run (RTL at f0a6610, not signed off): four banks in a 2 x 2 array, the edit partition in the north-east corner, the scheduler, register unit, merge and allocator in the east column, the ingress and the segmenter's cell stage in the west strip, filler in blue">

The documents in `doc/` are the design specification, the interface (every port and register, and the outcome wherever requests meet), the unit contract, the integration notes, and the design review with the test or run that covers each finding.

## Targets and results

The RTL is at `f0a6610`, where the copy scheduler's link reads and STATUS.CORE_RESET were mended, and the testbench at `bf27e01`. Both partitions' netlists are unchanged by that commit, and their figures are from their rebuild and sign-off for the sixteenth top run. The top on this RTL is the sixteenth run, built by `make` from the committed files at `701d6c0` and routed through its final ECO to GDS (3 routing markers left, setup -35.4 ps and hold -8.0 ps on the flow's final extraction); its sign-off had not ended when this was written, so it is not signed off (`runs/seg_top_route.rst`). The last top layout whose sign-off ran to its end is the thirteenth run, on the RTL at `bca4117`, before the mends, whose netlist still has both faults; the top's sign-off figures below are from that run, and its databases went with an earlier machine. Bench figures are from `bf27e01`, unless the row names another run.
Placement timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps uncertainty and ideal clocks, so it is not a sign-off figure; sign-off figures say so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, placed setup WNS | 941.18 ps period (placement target: WNS no worse than about -47 ps) | seg_bank +87.6 ps, seg_edit +93.7 ps, seg_top +5.6 ps (sixteenth run, as in the fifteenth; +26.3 ps on detailed routing's own extraction with no routing marker, -122.5 ps after the ECO stage, -142.8 ps on the extraction read back by the timing ECO, -35.4 ps after it and after the final ECO; flat timing on the final layout -77.0 ps) | `runs/partitions_route.rst`, `runs/seg_top_route.rst` |
| Core clock, sign-off | setup and hold met in both modes at every corner | seg_edit +64.2 ps setup, +6.7 ps hold (SIGNOFF PASS); seg_bank +37.2 ps setup, +4.9 ps hold (SIGNOFF PASS); both again on `bca4117`; seg_top thirteenth run: **-61.1 ps setup** at SS (218 endpoints, TNS -3.5 ns; -88.7 ps in the eleventh, -176.9 ps in the tenth), outputs met, **-1.3 ps hold** at FF (2 endpoints; met at SS and TT), 106 pins over the slew limit (155 in the eleventh), port skew met at SS and **49.2 ps at TT, 49.5 ps at FF** against 47.1 ps (63.7 ps in the eleventh), clock slew met; **2 routing markers**; DRC (in the 292 windows that the tool drew) and LVS clean; SIGNOFF FAIL on the routing markers in the whole run, OPEN for routing with its pending row (`--only routing`), not signed off | `runs/signoff.rst`, `runs/signoff.csv` |
| Copy rate, sustained workload | at least 99% | 99.9% | `make bench`, run `workload` |
| Ingress rate, sustained workload | at least 99% | 100.0% | `make bench`, run `workload` |
| Both rates, 64-byte packets | at least 99% | 100.0%, 100.0% | run `cells64` |
| Both rates, 9,216-byte packets back to back | at least 99% | 100.0%, 100.0% | run `long_packets` |
| Both rates at write-buffer depths 1, 2, 3 | at least 99% | 100.0% and 100.0% at each (`bf27e01`) | `make depth-sweep` |
| Copy issue to east edge | at most 7 cycles | 6 cycles | `make copy-latency`, and an RTL assertion in every run |
| Cells, seg_bank (x4) | estimate 19,000 | 13,920 at synthesis (depth 3) | `runs/seg_bank_place.rst`, sign-off |
| Cells, seg_edit | estimate 20,000 | 3,437 at synthesis | `runs/seg_edit_place.rst` |
| Cells, seg_top own | estimate 14,000, size ceiling 42,000 | **54,254** at synthesis (`f0a6610`), 57,945 placed in the sixteenth run; the thirteenth run (`bca4117`, 54,368 at synthesis) had 77,460 routed with hold and repair buffers, which sign-off counted as 49,646 without buffers and ties | `runs/seg_top_route.rst` |
| Starting utilization | 53% in both partitions | seg_edit 52.0%, seg_bank **45.2%** (its port pins need a taller band to route, design review R-17) | floorplan check |
| Die | rectangle, 1.2 to 1 | **465.588 x 301.320 um (1.55 to 1)**, 140,291.0 um2; routed with no marker left in the tenth and the eleventh run, 2 in the thirteenth (61 in the ninth, 1,899 in the eighth) | `runs/seg_top_route.rst` |
| Plain channels | at most 12 um | 11.88 um between the banks and from the east banks to the east column; `u_edit` stands flush with the core's east edge, 71.8 um from `u_bank1` across the column's placement region (sixteenth run) | `make floorplan-check` |
| SLVT share | at most 32% | 4.3% of the routed top's cells (sixteenth run), 0.1% in the routed edit partition, 0.2% in the routed bank | `make slvt-share` |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | seg_edit 0.29% VDD, 0.43% VSS; seg_bank within 0.5% (sign-off); seg_top by the project's own check (`make ir-top`, blocks fed along their pins) **1.21%** on the thirteenth run (1.22% on the eleventh), and 1.61% with a partition's own drop (`make ir-total`); 1.49% (1.92% with a partition's own drop) on the sixteenth run's routed database before its ECO stages; sign-off's ir check, whose block model feeds each partition at its pins' midpoints (design review R-21), reads 4.26% VDD and 4.24% VSS on the thirteenth run and 4.24% and 4.23% on the sixteenth run's routed database | `runs/signoff.rst` |
| Scan | 48 chains | 48 chains stitched by location. The shift simulation (`make scan-sim`, run by `make signoff`) runs on each level's final netlist, and at the top all 48 chains shift through the top's pins with the partitions' final netlists linked in. Both partitions' final netlists pass with 0 mismatches, and so do all 48 chains of the sixteenth run's stitched netlist linked with them (2,078 cycles). All 48 chains of the sixteenth run's final netlist pass as well (2,078 cycles) | `runs/scan.rst` |
| Testbench | every run passes, under 40 s | 12 runs pass in 4.0 s of run time (`make bench` at `bf27e01`, both rates 99.9% or more); gate-level runs of the routed partitions pass in sign-off | `make bench` |
| Coverage | 90% of lines and branches | 100% of lines at every level, branches 99.3% (top), 100% (bank), 100% (edit), sign-off's runs on `bca4117` | `signoff run ... --only coverage` |
| Mutants (sign-off) | 26 of 30, and 14 of 20 in control | seg_top 29 of 30 and 20 of 20 (`bf27e01`); seg_bank 29 of 30 and 18 of 20; seg_edit 29 of 30 and 19 of 20 (partitions' sign-off on `f0a6610`) | `signoff run ... --only bench,mutants` |

## What is closed and what is open

The design is not signed off as a whole. Both partitions pass sign-off (SIGNOFF PASS, their figures in `runs/signoff.csv`), again on the RTL at `bca4117`, which their designs include. The top's last layout with a finished sign-off is the thirteenth run (RTL at `bca4117`): the tenth run's routed database (the committed flow from the clock tree to GDS) taken through the timing ECO and route fix of the twelfth run and a final ECO stage that resizes clock buffers, buffers early port registers and two slow clock pins, and adds delay cells, all chosen on the extraction that sign-off reads and routed with every other wire kept. Its whole sign-off run leaves size, ir, slack, clocks, electrical and record open, each under its row in `signoff/pending` (`runs/signoff.rst`): setup is -61.1 ps (-88.7 ps in the eleventh run), hold -1.3 ps at FF on two endpoints, port skew passes at SS and misses by about 2 ps at TT and FF, and clock slew passes. Two routing markers in the vertical channel, left since the twelfth run's timing ECO, failed its routing check, so the whole run's verdict is SIGNOFF FAIL; a pending row now lists them, and the routing check run again on its own with that row reads OPEN. DRC (in the 292 windows that the tool drew), LVS and the rtl check pass.

RTL freeze: the RTL is frozen at `f0a6610`. Placed setup of the top is +5.6 ps in the fifteenth and sixteenth runs. Outlines: `seg_bank` 141.804 x 143.640 um, `seg_edit` 55.620 x 136.080 um, die 465.588 x 301.320 um (140,291.0 um2). The die's width follows the top's synthesized cell area, so it stays fixed only while the RTL does.

Closed:

* A copy that issues the last cell of a block before its link read is picked now requests the read of the block it left and resumes (`f0a6610`); the run `hot_bank` sends two copies of three 768-byte packets to one destination at limit 63 (72 cells, 44 before the mend) and a six-destination case with five destinations starved.
* STATUS.CORE_RESET reads 1 after every core reset, also one that ends while `axi_rst_n` is held (`f0a6610`); the run `axi_reset` covers power-up with `axi_rst_n` released 450 cycles after `rst_n`, a core reset inside an AXI reset, and an AXI reset that starts during the initialization.
* `make signoff` runs the floorplan check of every level (`make floorplan-check`) and the scan shift simulation of every level's final netlist, the top's with all 48 chains through its pins (`make scan-sim`); `make flat-timing` times hold at SS as well and fails on negative slack.
* The specification, the interface, the unit contract, the integration notes and the review table (DR-1 to DR-11, R-12 to R-16 from the second review, R-17 and R-18 from routing, R-19 from a mutant, R-20 from a reset run, R-21 from the top's IR analysis, R-22 and R-23 from the top's sign-off and eighth layout run).
* Two Murphi models (`make model`), the RTL at full size with all 25 macros, the reference model and the self-checking testbench (12 runs, both sustained rates at 99.9% or more).
* The segmenter decides from its own registers (R-23): a two-entry free-block prefetch filled by the allocator against credits, a local count of the hand-over queue, and the ending packet registered before the queue appends it. The unit benches, the 12 runs (64-byte rate 100%), the depth sweep, the four-state check, coverage and mutants pass on it; a lone-packet phase in `unicast_mix` fails the one mutant of the change that survived the first mutation run.
* Coverage and mutants (sign-off's own checks), which run in CI.
* The testbench fails a run whose drain times out with copies outstanding; the 12 runs and the depth sweep pass with it. On a bad input made by hand in a copy of the testbench (the adapter model holding every credit return from the start of the drain), the runs `dr1_hazard` and `table_writes` failed first on this check (`drain timed out with 1 copies outstanding`, and with 4), while `workload` and `cells64` failed on their credit-level check and `unicast_mix` on its ingress drain. Earlier bad inputs (the merge dropping every cell after cycle 4,000) had been caught first by other checks.
* Constraints for `func` and `shift` at every level, sign-off configurations and one set of port budgets per partition type.
* The flow from synthesis to GDS as the project's own Tcl stages: floorplan, power grid, placement, scan stitching, clock tree (macro clock pins hung on the register tree, SRAMs 60 ps early for their input hold, gated branches balanced in both directions, axi_clk's tree delayed to clk's latency by a trimmed chain, port registers moved to the mean), global and detailed routing, an ECO stage on the routed database, at the top a timing ECO on sign-off's extraction, a route fix and a final ECO, and GDS; partition views written from the routed database, one corner per session.
* The clock-tree stage as now committed, run again on both partitions' stitched databases, writes byte-identical databases (the change acts at the top only).
* The top from its clock tree to GDS by `make` with the committed scripts (tenth run, about 2.5 hours on 8 to 14 threads): routing, DRC and LVS clean, the partitions' clock pins within 25 ps of their targets (45 ps late in the ninth run, before `114d20f`), and the ECO stage routing every net again to no marker in ten rounds.
* The top's timing ECO (`flow/scripts/timing_eco.tcl`) and route fix (`flow/scripts/route_fix.tcl`), run on the tenth run's routed database (eleventh run, 75 and 31 minutes on 14 threads): hold cells on failing setup paths shrunk (166), setup paths sized (489 kept), slew drivers sized (120), delay cells at hold endpoints (501), every net routed again, and the 59 markers left cleared by the route fix; the extraction read back gave sign-off's setup and hold figures exactly on the tenth and eleventh runs.
* The timing ECO of the twelfth run (every net size, long two-pin nets split) and a final ECO stage after the route fix (`flow/scripts/final_eco.tcl`, `flow/scripts/final_eco_route.tcl`; thirteenth run, 3 and 26 minutes on 12 threads): on the extraction, nine clock buffers resized toward the mean of the port registers, nine early port registers and two slow clock pins behind buffers of their own, 104 delay cells; then, in a session that does not extract, the cells added and only their 241 nets and the nets at the route fix's markers routed again, every other wire kept. Setup went from -71.9 ps to -61.1 ps and hold at FF from -19.7 ps to -1.3 ps at sign-off; port skew and clock slew pass at SS.
* Both partitions rebuilt from the committed files for the sixteenth top run and signed off with the same timing and cell counts as before (SIGNOFF PASS, `runs/signoff.rst`); their final netlists pass the scan shift simulation.
* The route fix bounds its detailed routing to five rounds in the committed stage (`701d6c0`), since the markers that it meets had not moved in the timing ECO's last rounds.
* Every ECO that the current layout needs is a stage of the committed flow; no ECO script or metal-change patch is kept outside it.
* The final ECO judges the port registers at SS, TT and FF against each corner's mean (`8ff4bf7`), since sign-off judges every corner and the thirteenth run, balanced at SS alone, missed at TT and FF; its first session was tried on the fourteenth run's ECO-stage database and runs in under five minutes.
* Hand-off views of every level (`make handoff`: GDS, LEF, Liberty at SS, TT and FF written one corner per session, netlist, SPEF and the SDC of both modes, in `build/handoff/`), written for the partitions and the thirteenth top run on the machine before this one; they were not written again this time.
* Every register's clock latency on the clock-tree stage's estimate, on the global route and extracted (`make -f flow/flow.mk seg_top-clock_latency`, `runs/seg_top_route.rst`).
* Both partitions, rebuilt from the committed files and signed off on `bca4117`: the edit partition at setup +64.2 ps, hold +6.7 ps, 24.85 mW; the bank at setup +37.2 ps, hold +4.9 ps, 38.68 mW.
* The top's netlist against its RTL: sign-off's rtl check pairs every register and finds no difference on the ninth, tenth, eleventh and thirteenth runs (64 of 36,437 compare points rest on 20,000 random cycles, not on a proof).
* The top's grid: no V6 spacing error in the via arrays any more (3,830 on the seventh run), and the project's own IR check passes (1.21% at the top, 1.61% with a partition's own drop, thirteenth run).
* The project's own checks that pass on the sixteenth run: copy latency (6 cycles), SLVT share (4.3% at the top), four-state simulation after reset, the floorplan and scan check, and the scan shift of every level's final netlist. Flat timing across the hierarchy (`make flat-timing`, `runs/flat_timing.rst`) runs and fails on that run, and the top's static IR drop with the partitions fed along their supply pins (`make ir-top`, `make ir-total`, `make ir-top-bad-input`) passed on the thirteenth run and on the sixteenth run's routed database; both are open below.

Open:

* **Top clock tree and port skew (R-22):** the top's own registers spread from 647 to 940 ps at SS (flat timing, thirteenth run; 649 to 937 ps in the eleventh). The tree builder takes the 418 clock gates as the sinks of a macro tree of their own (CTS-0011), hangs the register tree's root behind eight delay buffers (about 240 ps) to match the gated branches, and the stage's own gate balancing then moved 308, 274 and 256 gates in its three rounds without settling. The stage balances on its placement estimate, which missed the extracted clock by +41.1 ps on average with a spread of 28.7 ps (one standard deviation) in the tenth run; the global route's parasitics missed it by -28.9 ps with a spread of 15.2 ps, and estimating the clock wires with more resistance per um widened the spread instead. So the port registers, none over 47 ps after the stage, came out 62.5 ps off at sign-off in the tenth run and 63.7 ps in the eleventh (157 of 931 over; 112.3 ps in the ninth run). The thirteenth run's final ECO resized nine buffers of the routed tree and buffered nine early port registers, judged at SS, which brought SS within the limit but left 49.2 ps at TT and 49.5 ps at FF (41 and 48 over), the late `eg_payload` registers of the merge reaching relatively later at the faster corners. A scratch trial that moved the port registers on the global route's parasitics brought them to none over 47 ps on those parasitics; it is not part of the flow and has not been routed. Clock slew, 106.6 ps at TT on two pins in the eleventh run, passes since the final ECO put those pins behind buffers of their own. Of the tenth run's 707 failing setup endpoints, 348 would pass with no skew between launch and capture; a model of the tree on that run's paths found no branch that could be delayed without breaking hold paths of 4 to 35 ps into the same registers (`runs/seg_top_route.rst`), so the skew needs a better tree, not an ECO. The tree builder's H-tree spans the die, so its level-6 branch points fall over the bank array and land in the vertical channel, and about 500 registers in the south-east corner hang behind long-wire buffers. A trial stage that builds one tree for the west strip and one for the east column, fed through the channels, kept every port register within 22.6 ps of the mean on the global route of the tenth run's placement (56 over 47.1 ps with the committed stage) and took its hold from -60.1 to -46.1 ps, but setup after global routing's repair read -114.0 ps against -126.5 ps, not yet explained (`runs/seg_top_cts.rst`). It has not been routed, it would change the partitions' trees as written, and it is not part of the flow.
* **Top timing and electrical, thirteenth run:** setup -61.1 ps at SS (218 endpoints, TNS -3.5 ns; the credit unit's clock gate enable from `u_sched/en_word[2]`, launched on a far leaf of the register tree), hold -1.3 ps at FF on two endpoints (`u_sched/u_context/hq_bytes[5]`, where the smallest delay cell would break setup), and 106 pins over the slew limit on the write buses through the channels' crossing (the worst 0.97 ns), routed on M2 and M3 through the vertical channel, where the strongest driver is not enough and a repeater at the midpoint would sit over a bank.
* **Top routing, thirteenth run:** two metal spacing markers in the vertical channel at the channels' crossing (`net1404` against a pin of `u_bank3` on M2, `slew_eco_net_819228` against VSS on M3), which the twelfth run's timing ECO left and neither its route fix nor the final ECO's reroute of their nets cleared; listed in `signoff/pending`.
* **Timing ECO routing:** an ECO route that keeps the other nets' wires, run in the same session as the extraction and the timing repairs, starts in the millions of markers, and in a session of its own that neither extracts nor times, in the hundreds; which step spoils the kept wires was not isolated. The timing ECO still routes every net again, which moves the clock by up to 24.5 ps at some leaves; the final ECO keeps every wire and routes in a session of its own.
* **The top on the current RTL is routed but not signed off (sixteenth run):** placed at +5.6 ps, clock tree -68.9 ps after repair, global routing 1,005 overflowed edges and -127.5 ps after repair, detailed routing with no marker and +26.3 ps on its own extraction, the ECO stage at -122.5 ps setup and -2.2 ps hold on its own extraction with one marker (its first path, from `rst_n` through the reset synchronizer's scan bypass, is blocked by case analysis when the database is timed afresh), -142.8 ps on the extraction read back. The timing ECO ended at -35.4 ps setup (TNS -0.64 ns), -13.9 ps hold, 101 pins over the slew limit and 5 routing markers in the channels' crossing, which the route fix's five rounds kept. The final ECO left the port registers of clk from -84.7 to +72.9 ps about their mean (181 over 47 ps), so port skew will miss by far more than in the thirteenth run (49.5 ps); it added 82 delay cells and clock-pin buffers, routed 174 nets again and left 3 markers, all on `rsp_data[1338]` at the channels' crossing (two shorts with VDD on M3 at x 190.53 um, one M2 spacing marker at the west edge of `u_bank3`), with setup -35.4 ps (TNS -0.61 ns) and hold -8.0 ps on its final extraction. Flat timing on this layout (`make flat-timing`) fails: func setup -77.0 ps at SS (75 endpoints), hold -5.6 ps at SS (8 endpoints, in both modes), and hold -12.1 ps at FF in func (47 endpoints, the worst `u_segmenter/wr_data[326]` into `u_bank2`) and -8.0 ps in shift (2); the top's clock reaches its own registers between 624.1 and 906.7 ps at SS. The scan shift of the top's final netlist passes all 48 chains. Of the top's sign-off, the checks that had ended when this was written read setup -35.4 ps at SS (57 endpoints), outputs -9.7 ps, hold -8.0 ps at FF (7 endpoints), port skew 82.4 ps at SS and 53.4 ps at TT against 47.1 ps, 107 pins over the slew limit and 3 final ECO delay cells over the capacitance limit, and an LVS short of `rsp_data[1338]` to VDD (a routing marker, listed in `signoff/pending`); the equiv, bench, gatesim, crossings, grid, power, corners and sdc checks pass. The SLVT share is 4.3% and the floorplan check, copy latency and four-state check pass; the top's sign-off, `make ir-top` and `make ir-total` on the final layout, and the top's hand-off views had not ended when this was written; each stands as a row in `signoff/pending`.
* **Scheduler lint:** `make units` fails its lint step of `seg_sched` on this Verilator (5.046), which reports bits 58:55 and 0 of `buffer_head` in `seg_sched_expand` unused; the unit bench itself passes. It fails the same way on the RTL before the mends, and is listed here, not waived.
* **Routing markers beside the banks:** every marker read in the fourteenth run (the routing stage's, the timing ECO's and the route fix's) is an M2 via pad 13 nm from the west edge of `u_bank1` or `u_bank3`, on the last M3 track of the crowded vertical channel, against a spacing of 18 nm; the thirteenth run's `net1404` lies at the same place. A routing blockage one track wide along the partitions' edges has not been tried.
* **Top routing congestion:** global routing leaves about 1,050 overflowed edges at the west edge of `u_bank1` and `u_bank3`, where the read data from the join in the channels' crossing (`u_join_west`, 551 cells) turn east to the merge over the banks on M6; detailed routing clears them, but nets there take long detours (in the third ECO trial, the write data into `u_bank1` spans 109 um and drives 79 fF).
* **Top static IR (R-21):** sign-off's ir check feeds a hardened block at the midpoints of its supply pin rectangles and reads 4.26% VDD and 4.24% VSS on the ninth, tenth, eleventh and thirteenth runs, again on the fourteenth run's ECO-stage database, and at 4.24% VDD and 4.23% VSS on the sixteenth run's routed database; this is listed in `signoff/pending` as a limitation of the tool, and the project's own check (`make ir-top`), which passes, stands in.
* **Top size:** 54,368 cells at synthesis against an estimate of 14,000 and a ceiling of 42,000; the scheduler alone is about 30,000.
* **Bank outline and die:** the bank starts at 45.2% against 53%, and the die is 465.6 x 301.3 um (1.55 to 1) against 1.2 to 1 (R-17, R-18).
* **Mutant survivors:** at the top, the sequence register file's read enable stuck high survives; every use of the data it reads is qualified by a valid bit, so it changes no port. In the bank, three mutants of the read-hazard flag (`address_hit` and `rd_hazard`) survive the top-level testbench, since the top never reads a cell that still waits in a write buffer; the bank's unit bench (`make units`) fails all three. In the edit partition, inverting bit 7 of the copy-list address after initialization moves every lookup and table access to the same other row, and a table-B write that also raises table A's write decode finds table A's enable low, since a copy-list access never meets a lookup; neither can change a port.

## Tools

The sign-off of this project is the installed command `signoff` (version 1.6d), configured in `signoff/` for each level; it is required, and only its verdict SIGNOFF PASS counts as signed off.
The limits in `signoff/*.limits.toml` are the specification's and are not edited here.
The flow also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, and, for `make model` and the buffer model that the scheduler's unit bench runs in `make units` (`SKIP_MODEL=1` leaves it out), the Debian package `rumur`.

## Test command

The test command is `make ci`, which `.ci/run` calls after checking the tools.
It runs in about 11 to 20 minutes on 15 cores, all nine steps passing (12 minutes from a clean clone at `fd91097` beside the top's 14-thread ECO stage, 19 minutes at `c3174be` beside the top's 14-thread route fix).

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
| `make scan-sim`, `make -f flow/flow.mk <level>-scan_sim` | the scan shift simulation of every level's final netlist, or of one level's, with the partitions' final netlists linked in at the top (`tests/scan/run_scan_shift.sh`) |
| `make -f flow/flow.mk <level>-gds` | clock tree, global and detailed routing, the ECO stage and the GDS of one level (the top builds both partitions first, and adds its timing ECO, route fix and final ECO after the ECO stage) |
| `make handoff` | the hand-off views of every level in `build/handoff/<level>/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes |
| `make floorplan-bad-inputs` | the floorplan check on spoiled copies of the bank's and the top's placed databases (a macro past the core edge, a macro turned, `u_edit` off the core's east edge, the east column's channel blockage removed), each of which it must reject |
| `make flat-timing` | every level's routed netlist and parasitics timed together, setup and hold at SS and hold at FF in both modes, with clock insertion and skew per level; fails on any negative slack |
| `make floorplan-check` | the floorplan and scan check of every level's placed database |
| `make signoff` | every level from the committed files to GDS, the sign-off command at every level, and the project's own checks (hours, outside CI) |
| `make xcheck`, `make slvt-share`, `make ir-total`, `make copy-latency` | the project's own checks of targets that sign-off does not measure |
| `make -f flow/flow.mk <level>-clock_latency` | every register's clock latency on the clock-tree stage's estimate, on the global route's parasitics and extracted, and how far each estimate missed the extraction |

The build folder `build/` is meant to be a link to a cache folder; every stage is redone when the content of its inputs changes.

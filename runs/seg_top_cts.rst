Top-level clock tree, first runs
================================

The clock-tree stage on the placed top (``build/seg_top``, placed at ``eeed4f4``), with the partitions as macros whose views came from the bank's clock-tree database and the edit partition's global-route database.
Figures are the flow's own, with placement parasitics and clock wires estimated on M5, at the slow corner unless they say otherwise.

First run
---------

The tree builder took the 412 clock gates as the sinks of a tree of their own and built the registers' tree beside it.
The registers' mean latency came out at 669.7 ps, and every partition clock pin was hung on a buffer of its own, at the registers' mean less the partition's insertion delay (227.8 ps for the bank, 136.6 ps for the edit partition)::

  cts: u_bank0/clk latency 475.7 ps, target 441.9 ps
  cts: u_bank1/clk latency 441.0 ps, target 441.9 ps
  cts: u_edit/clk latency 645.1 ps, target 533.1 ps
  timing: cts            WNS   -404.2 ps  TNS   -56784.4 ps

The worst paths ran from the core's reset register into the AXI engine: ``axi_clk`` had a tree of 96 registers with 150 ps of latency, against 670 ps on ``clk``, and every path between the two domains is timed, since both come from one source with rising edges aligned.

Second run
----------

A chain of buffers now delays ``axi_clk`` between its port and its tree, a buffer for every 20 ps that it arrives early.
25 buffers took it from 507 ps early to 90 ps late (each buffer gave about 24 ps), and the stage does not trim a chain that overshoots yet.

.. list-table::
   :header-rows: 1

   * - After the tree, before repair
     - First run
     - Second run
   * - Setup WNS, TNS
     - -404.2 ps, -56.8 ns
     - -573.2 ps, -44.0 ns
   * - Hold WNS (FF)
     - -309.7 ps
     - -167.7 ps
   * - Failing endpoints, setup and hold
     - not counted
     - 826 and 4,242
   * - clk latency, registers (p10 to p90)
     - 648 to 711 ps
     - 648 to 711 ps
   * - axi_clk latency, registers
     - about 150 ps
     - 758 to 765 ps

The worst setup endpoint of the second run is ``scan_out[47]`` (-573 ps), the end of a top chain at the south edge; next come a clock-gate enable in the credit array (-227 ps), the credit array's ``read_stored`` (-166 ps) and the ingress's ``accept_q`` (-193 ps).
Hold misses are scan shift paths (``SI`` pins) between registers up to 170 ps apart on the tree, after gated branches were moved up.

Setup repair on 784 endpoints had not finished its first pass after 25 minutes, so the run was stopped; the top has no routed database yet.
The next runs want a tree built from the centre of the bank array with its gated branches balanced to the free tree in both directions, a chain that is trimmed when it overshoots, and the scan output registers placed at the south edge.

Third run
---------

Run in ``build/seg_top_r1`` on the placement of ``build/seg_top_try2`` (4,000 repair moves, -15.4 ps), with the clock-tree stage of ``5e7dccf``: gates balanced in both directions, SRAM clock pins 60 ps before the registers' mean, and a trimmed ``axi_clk`` chain.
The bank's views came from its clock-tree database (insertion 257.5 ps at SS).

.. list-table::
   :header-rows: 1

   * - Measure
     - Value
   * - Registers' mean latency (SS)
     - 668.1 ps
   * - Bank clock pins, target 410.6 ps
     - 402.0 to 426.8 ps
   * - Edit clock pin, target 531.5 ps
     - 526.5 ps
   * - Gates moved by the balancing, rounds 1 to 3
     - 339, 229 and 179
   * - ``axi_clk`` chain
     - 27 buffers (97.7 ps late), then 23 (1.3 ps early)
   * - Before repair: setup, hold (FF), hold endpoints
     - -407.2 ps, -344.1 ps, 3,041
   * - Repair: setup moves, hold buffers
     - 300 (bounded), 10,421 for 4,288 endpoints
   * - After repair: setup WNS and TNS, hold
     - -132.0 ps and -12.2 ns, -1.0 ps
   * - Stage time
     - 2,384 s

The gate balancing did not settle: each round moved fewer gates, but every move loads a tap that other gates also hang on.
The worst setup path after repair ends at a clock-gate enable in the credit array (``u_sched/en_data[7]`` to ``u_sched/u_credit``).
Most hold endpoints are scan inputs: the liberty's scan-input checks carry ``when`` conditions on ``SE``, and the timer checks them whatever the case analysis, so every stitched pair of flops whose clocks arrive more than about 25 ps apart at FF needs a buffer.

Global routing then stopped in pin access: no access point for ``rd_addr[0]`` of ``u_bank0`` and ``u_bank2`` (DRT-0073).
The banks stand four rows (1.08 um) above the die's edge, which is 24 nm off the kit's 48 nm M4 grid, so every M4 pin of every bank lay between the top's M4 tracks.
The top's M4 tracks now start at 36 nm instead of 12 nm (``flow/scripts/floorplan_seg_top.tcl``), which puts all four banks' M4 pins on track in both orientations, and the link SRAM is moved onto the new tracks by the floorplan.

A tree for each region (trial, not part of the flow)
----------------------------------------------------

On the tenth run's clock-tree database, the registers on the free tree spread from 690 to 894 ps on the stage's own estimate, and to 746 to 983 ps on the global route's parasitics.
The late ones are about 500 free registers in the south-east corner (the segmenter's hand-over queue, the allocator, parts of the scheduler).
The builder's H-tree spans the whole die, so its level-6 branch points fall over the bank array and were legalized into the vertical channel at x = 192 um (``clkbuf_6_0_0`` to ``clkbuf_6_7_0_clk_regs``), and the corner's leaf clusters hang 250 um away behind the long-wire buffers that the builder's net repair added (``wire4004`` to ``wire4019``, up to 165 ps).

A trial copy of the stage, run on the tenth run's stitched database on 4 threads, builds the tree per region.
It splits clk's sinks by x against the bank array into the west strip (913) and the east column (3,793), clones the one clock gate that clocks registers on both sides, and feeds a root buffer at each side's centre through a chain of BUFx12 no more than 80 um apart, down the vertical channel to the crossing and along the horizontal channel.
The builder then builds one tree under each root, the feed nets excluded, and the stage's own passes (partition and SRAM pins, gate balancing, port registers, the axi_clk chain) run as before.
The 14 registers placed in the channels (the banks' request registers) are taken off first and hung afterwards.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Committed stage (tenth run)
     - Regional trees
   * - free registers after the stage (min, mean, max)
     - 690, 733, 894 ps
     - 645, 674, 711 ps
   * - long-wire buffers in clock paths
     - 28
     - 0
   * - setup after the stage's repair
     - -85.0 ps, TNS -7.9 ns
     - -49.1 ps, TNS -1.6 ns
   * - hold cells
     - 5,752
     - 4,990
   * - free registers on the global route (min, mean, max)
     - 746, 811, 983 ps
     - 641, 734, 795 ps
   * - port registers over 47.1 ps of the mean, global route
     - 56
     - 1
   * - setup after global routing's repair
     - -126.5 ps, TNS -24.2 ns
     - -81.7 ps, TNS -2.5 ns
   * - hold after global routing
     - -60.1 ps
     - -125.7 ps
   * - overflowed edges after global routing
     - 1,048
     - 957

The hold miss is in the channel registers: each was hung with a buffer of its own on a tap up to 235 um away, and those branches, equal on the stage's estimate, spread from 641 to 795 ps on the global route (``wr_addr[5]`` to ``wr_valid[2]``, -125.7 ps).
A second version groups them into four clusters, each on a chain of BUFx4 from the feed beside it, no branch longer than 30 um, and keeps the tree's buffers out of the stage's repairs (setup repair had swapped eight of them to SLVT after the balancing).
After its clock-tree stage the channel registers lie within 664 to 682 ps, every port register within 47.1 ps, and setup is -54.2 ps (TNS -1.4 ns) with 4,911 hold cells.
On the global route it keeps the tree together: free registers 652 to 779 ps (mean 742), gated registers 709 to 781 ps, the channel registers 713 to 742 ps, and every port register within 22.6 ps of the mean (none over 47.1 ps).
Setup after global routing's repair is -114.0 ps (TNS -3.1 ns), worse than the first version's -81.7 ps and not yet read for its cause, and hold is -46.1 ps after 1,351 hold buffers (the committed stage: -60.1 ps); global routing left 1,021 overflowed edges.
Its first run stopped in ``report_clock_skew`` with a Tcl error that a second, identical run did not give; the cause was not found.
The partition levels were not run with it: the split acts only where banks are placed, but the protection of the tree's buffers and the placement of a macro's clock buffer beside a far tap would change the partitions' trees, so the stage is to keep them for the top only before it joins the flow.

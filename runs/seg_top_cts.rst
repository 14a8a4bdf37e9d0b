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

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

Scan chains and shift simulation
================================

Every flop is an ASAP7 scan flop (``SDFHx*``) after the scan swap, with SE on ``scan_en``.
The chains are stitched on the placed database of each level, before clock-tree synthesis, by ``flow/scripts/scan_stitch.tcl``.
It writes ``build/<level>/scan_stitch.odb``, the netlist ``scan_stitch.v``, the chain report ``scan_stitch.rpt`` and the flop order ``scan_stitch.order``.

Each partition has chains 0 to 7 on its own ``scan_in[7:0]`` and ``scan_out[7:0]``.
The top has chains 40 to 47, and its bits 0 to 39 pass to ``u_bank0`` to ``u_bank3`` and ``u_edit`` as the RTL connects them.
The stitching script checks those 80 top ports and fails if one reaches anything other than its partition pin through buffers.

Stitching
---------

The flops of one clock are cut into strips of equal count, west to east, and each strip becomes one chain.
A chain leaves its ``scan_in`` pin on the south edge, climbs the west half of its strip and returns down the east half to ``scan_out``.
Each half is walked in horizontal bands of alternating direction, with a band height of sqrt(3 x area / flops).
Strips go to chains in the order of their ``scan_in`` pins along the edge.

The clock of a flop is found by tracing its CLK pin back through buffers, inverters and clock gates to a port, so gated flops belong to the clock that feeds the gate.
At the top the ``axi_clk`` flops get chains of their own in proportion to their count (one chain, 47, for 96 flops), and the ``clk`` flops share the rest.
No chain changes clock, so no lockup latch is needed.
A falling-edge flop, or a flop clocked from logic, stops the script.

The first stage of each reset synchronizer (``u_reset_ctrl/u_core_sync/stage1``, ``u_reset_ctrl/u_axi_sync/stage1``) is kept off both chain ends, because it samples a reset pin with no timing relation.
Placement leaves them mid-chain in practice (chain 44 at 715 of 1,451 and chain 47 at 15 of 96).

The RTL ties the scan outputs to 0. The script reconnects the cell that drove each ``scan_out`` to the chain's last flop and removes the tie cone behind it.
Every ``SDFH`` has only a QN output, so each flop inverts. A chain of odd length ends in ``INVx2`` instead of ``BUFx2``, so ``scan_out`` repeats ``scan_in`` exactly after one cycle per flop.
The report gives the count of inversions of each chain, which is always even.

Finally the script traces every chain back from its ``scan_out`` through SI pins to its ``scan_in``, compares it with the planned order, and checks that every scan flop is on exactly one chain.

Chains
------

=========  ======  ========  =============  ==============  ============
Level      Chains  Flops     Length         Chain wire, um  Stitch time
=========  ======  ========  =============  ==============  ============
seg_bank   0-7     3,932     491 to 492     650 to 891      12 s
seg_edit   0-7     1,057     132 to 133     190 to 244      9 s
seg_top    40-46   10,157    1,451          2,592 to 4,415  16 s
seg_top    47      96        96             1,376
=========  ======  ========  =============  ==============  ============

Chain wire is the Manhattan distance from pin to flop to flop to pin, measured between cell centres.

The band height decided the order inside a strip. Square bands as wide as the half-strip gave long sideways runs, and bands sized to the flop density cut the wire by 39% (measured on an earlier bank placement with 3,360 flops):

======================  ==============  =============
seg_bank ordering       Total wire, um  Longest chain
======================  ==============  =============
Square bands            9,055           1,868
sqrt(3 x area / flops)  5,517           1,001
======================  ==============  =============

Shift simulation
----------------

``tests/scan/run_scan_shift.sh <level>`` simulates the stitched netlist with Icarus, holding ``test_mode`` and ``scan_en`` high.
Cell models are written at run time from the kit's typical Liberty by ``tests/scan/cell_models.py`` into ``build/scan_sim/``. SRAMs use the models in ``rtl/macros``.
At the top, ``u_bank0`` to ``u_bank3`` and ``u_edit`` are black boxes made from their ports alone, so the top run covers chains 40 to 47, and chains 0 to 39 run at the partition levels.

Each chain receives 512 bits: a walking one, a walking zero and a 16-bit LFSR stream.
The testbench compares ``scan_out`` with the input delayed by the chain length from the report, inverted when the count of inversions is odd, and prints one line per chain::

  scan: chain 44 length 1451: 512 bits checked, 0 mismatches, pass
  scan shift seg_top: PASS, 0 of 8 chains failed

Flop outputs change 50 ps after the clock, so a flop behind a clock gate still captures the old value of its neighbour on the ungated clock.
Every gate has a 1 ps inertial delay, which keeps zero-delay glitches in the CRC trees from slowing the run.

==========================  ======  =======  ======
Run                         Cycles  Result   Time
==========================  ======  =======  ======
seg_bank                    1,004   PASS     42 s
seg_edit                    645     PASS     10 s
seg_top                     1,963   PASS     158 s
seg_top, ninth top run      2,078   PASS     62 s
==========================  ======  =======  ======

The last row is the ninth top run's stitched netlist (RTL at ``bca4117``), simulated again: chains 40 to 46 hold 1,565 or 1,566 flops each and chain 47 holds 96, and all eight pass with 0 mismatches in 512 bits.
The partitions' rows are from their earlier builds; their stitched netlists on ``bca4117`` were not simulated again.

The check was run on bad inputs too, and each of them fails:

==========================================  ===========================================
Bad input                                   Result
==========================================  ===========================================
seg_bank, chain 3 cut at flop 246 (SI low)  FAIL, chain 3 with 276 of 512 bits wrong
seg_edit, chain 7 expected 134 long         FAIL, chain 7 with 246 of 512 bits wrong
seg_top, chain 44 expected 1,452 long       FAIL, chain 44 with 222 of 512 bits wrong
==========================================  ===========================================

Open points
-----------

The scan path has no hold margin yet. SI pins connect straight to the previous flop's QN, and a top chain carries up to 4.4 mm of wire, so clock-tree synthesis and hold repair must run on ``scan_stitch.odb``.
The shift simulation has no timing beyond the fixed delays above, so it shows connectivity and order, not shift timing at 100 MHz.

The ``axi_clk`` chain is 96 flops long against 1,451 for the ``clk`` chains, which is what keeping the clocks apart costs.
Joining them would need a lockup latch and shorten the longest chain by about 12%.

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

``tests/scan/run_scan_shift.sh <level>`` simulates the level's final netlist, ``build/<level>/final.v``, with Icarus, holding ``test_mode`` and ``scan_en`` high.
That netlist is written after the clock tree's hold repair and the ECO stages, so the buffers and delay cells they put in front of SI pins are in it.
``make -f flow/flow.mk <level>-scan_sim`` runs one level. ``make scan-sim`` runs all three and fails if any of them fails, and ``make signoff`` runs it among its checks.
Neither target depends on a database, so neither starts a flow run.
Cell models are written at run time from the kit's typical Liberty by ``tests/scan/cell_models.py`` into ``build/scan_sim/``. SRAMs use the models in ``rtl/macros``.

At the top the final netlists of ``seg_bank`` and ``seg_edit`` are linked in, and all 48 chains are shifted through the top's ``scan_in[47:0]`` and ``scan_out[47:0]``.
The partitions' chains take their lengths and inversions from the partitions' own stitching reports:

==========  ===========  =====================
Top bits    Instance     Chains
==========  ===========  =====================
0 to 7      ``u_bank0``  ``seg_bank`` 0 to 7
8 to 15     ``u_bank1``  ``seg_bank`` 0 to 7
16 to 23    ``u_bank2``  ``seg_bank`` 0 to 7
24 to 31    ``u_bank3``  ``seg_bank`` 0 to 7
32 to 39    ``u_edit``   ``seg_edit`` 0 to 7
40 to 47    ``seg_top``  its own, 47 on ``axi_clk``
==========  ===========  =====================

The testbench drives ``axi_clk`` from the same clock as ``clk``. No chain crosses between the two clocks, so this changes no chain.

Before compiling, ``tests/scan/scan_chains.py`` checks that the scan flops of every netlist are exactly the flops of its level's ``scan_stitch.order``, and that each chain's length in ``scan_stitch.rpt`` matches its count in the order.
A missing final netlist, stitching report or order file fails the run, and the message names the make target that writes it.
``--netlist FILE`` simulates another netlist of the level in place of ``final.v``, such as ``build/seg_top/scan_stitch.v`` while the top's flow is still running.

Each chain receives 512 bits: a walking one, a walking zero and a 16-bit LFSR stream.
The testbench compares ``scan_out`` with the input delayed by the chain length from the report, inverted when the count of inversions is odd, and prints one line per chain::

  scan: chain 19 length 492: 512 bits checked, 0 mismatches, pass
  scan shift seg_top: PASS, 0 of 48 chains failed

Flop outputs change 50 ps after the clock, so a flop behind a clock gate still captures the old value of its neighbour on the ungated clock.
Every gate has a 1 ps inertial delay, which keeps zero-delay glitches in the CRC trees from slowing the run.

Two options build a bad input. ``--break-link CHAIN`` ties low the SI pin of the chain's middle flop, and ``--wrong-length CHAIN`` expects the chain one flop longer than stitched.
At the top ``CHAIN`` is the scan bit, so bits 0 to 39 name a partition's chain as seen from the top.
A cut there goes into a renamed copy of the partition that only that instance takes, so the other instances keep their chains.

Stitched netlists
~~~~~~~~~~~~~~~~~

These runs simulated each level's ``scan_stitch.v``, with the partitions as black boxes at the top, which left the top run with chains 40 to 47.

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

Final netlists
~~~~~~~~~~~~~~

Both partitions were rebuilt from the committed files at ``9a0e7e6`` and their final netlists simulated with ``make -f flow/flow.mk seg_bank-scan_sim`` and ``make -f flow/flow.mk seg_edit-scan_sim``, beside the top's flow and the bank's sign-off.
Every scan flop of the stitching order is in each netlist, and no other.
In the final netlists a ``BUFx2`` drives 1,958 of the bank's 3,932 SI pins and 74 of the edit partition's 1,057, where ``scan_stitch.v`` has none.

=========  ======  ==========  ======  ===========================
Level      Cycles  Mismatches  Result  Time, set-up and compile
=========  ======  ==========  ======  ===========================
seg_bank   1,004   0           PASS    34 s, 8 s
seg_edit   645     0           PASS    7 s, 5 s
=========  ======  ==========  ======  ===========================

The bad inputs fail on the final netlists:

================================================  ===================================  ======
Command                                           Result                               Time
================================================  ===================================  ======
``run_scan_shift.sh seg_edit --break-link 3``     FAIL, chain 3 with 276 of 512 wrong  8 s
``run_scan_shift.sh seg_edit --wrong-length 7``   FAIL, chain 7 with 246 of 512 wrong  8 s
``run_scan_shift.sh seg_bank --break-link 3``     FAIL, chain 3 with 276 of 512 wrong  39 s
================================================  ===================================  ======

The cuts were at flop 66 of 132 (``i1_cfg_wdata[113]``) in the edit partition and at flop 246 of 492 (``data_payload[13]``) in the bank.
The other seven chains passed in each of these runs.

The top's final netlist is not written yet, since its flow is past scan stitching and still running.
So the top was simulated on its stitched netlist from that flow with both partitions' final netlists linked in, with ``--netlist build/seg_top/scan_stitch.v``.
Its own chains there hold 1,565 or 1,566 flops (40 to 46) and 97 (47, ``axi_clk``), and no buffer drives any of its SI pins yet.

================================  ======  ==========  ======  ===========================
Top run                           Cycles  Mismatches  Result  Time, set-up and compile
================================  ======  ==========  ======  ===========================
48 chains                         2,078   0           PASS    382 s, 27 s
``--break-link 19``               2,078   246         FAIL    374 s, 31 s
``--break-link 44``               2,078   260         FAIL    365 s, 32 s
``--wrong-length 35``             2,078   232         FAIL    381 s, 29 s
================================  ======  ==========  ======  ===========================

Bit 19 is ``u_bank2`` chain 3, cut at flop 246 of 492 in that instance alone, and bit 44 is the top's chain 44, cut at flop 783 of 1,566 (``u_regs/counter[0][29]``).
Bit 35 is ``u_edit`` chain 3. Each bad input failed its own chain only, and the other 47 passed.
The runs were made one, then two at a time, beside the top's flow on 14 threads.

``make scan-sim`` passes ``seg_bank`` (41 s) and ``seg_edit`` (10 s) and fails at the top with ``build/seg_top/final.v is missing``, as it should until the top's flow has finished.

The top's final netlist
-----------------------

The sixteenth top run (RTL at ``f0a6610``) is the first whose final netlist has been shifted: ``make -f flow/flow.mk seg_top-scan_sim`` with both partitions' final netlists from their rebuild for that run linked in, after the final ECO's routing.
All 48 chains pass with 0 mismatches in 2,078 cycles (284 seconds, beside the top's sign-off)::

  scan shift seg_top: PASS, 0 of 48 chains failed

The same run's stitched netlist had passed before its clock tree was built (2,078 cycles, 300 seconds), and so had both partitions' final netlists on their own (8 of 8 chains each).

Open points
-----------

The scan path has no hold margin yet. SI pins connect straight to the previous flop's QN, and a top chain carries up to 4.4 mm of wire, so clock-tree synthesis and hold repair must run on ``scan_stitch.odb``.
The shift simulation has no timing beyond the fixed delays above, so it shows connectivity and order, not shift timing at 100 MHz.
The top's final netlist, with the buffers and delay cells of its clock tree, ECO, timing ECO and final ECO on the scan paths, passes on the sixteenth run (below), in the same simulation without timing.

The ``axi_clk`` chain is 96 flops long against 1,451 for the ``clk`` chains, which is what keeping the clocks apart costs.
Joining them would need a lockup latch and shorten the longest chain by about 12%.

Top-level placement
===================

The top (``seg_top``) was synthesized with both partitions as black boxes and placed with the four banks and the edit partition as macros, read from their placed views (abstract LEF, and Liberty written at each corner in a session of its own).
``make -f flow/flow.mk seg_top-place`` builds both partitions first.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on every cell and net, 10% on the link SRAM, 30 ps of setup uncertainty and ideal clocks.
Paths inside a partition are not in these figures, because a partition's Liberty view holds only its port arcs.

.. image:: seg_top_place.png
   :width: 70%

The banks form a 2 x 2 array with 11.88 um channels: ``u_bank0`` north-west and ``u_bank1`` north-east in R0, ``u_bank2`` south-west and ``u_bank3`` south-east in MX.
``u_edit`` stands beside ``u_bank1`` at the top of the east column, and the link SRAM sits beside ``u_bank3`` with its pins facing the scheduler.
The west strip holds the ingress, segmenter and AXI logic, and its width follows from the top's own cell area at 53%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells at first synthesis
     - 54,238 own (estimate 14,000), 10,216 flip-flops, 411 clock gates
   * - Cells at the last synthesis
     - 53,054 own, 10,710 flip-flops, 414 clock gates
   * - Die
     - 357.804 x 298.080 um (1.20 to 1)
   * - West strip, east column
     - 40.50 um, 47.63 um
   * - Utilization, placed
     - 81.9% with the partitions, 58,150 cells, 2,899 SLVT (5.0%)
   * - Setup WNS, TNS (clk)
     - -1,168.6 ps, -806 ns, 3,493 endpoints below -47 ps
   * - Setup WNS (axi_clk)
     - +252.4 ps
   * - Scan flops
     - 10,710 of 10,710

The worst path runs from the expansion's candidate register through the credit array into a context's credit count, through 18 gates and 14 buffers, and ends on a 445 ps slew::

  Startpoint: u_sched/u_expand/cand_dest[3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_sched/u_context/credit[1][22]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       2    1.4  106.2  193.7  639.2 ^ u_sched/u_credit/_17533_/Y (NAND2x2_ASAP7_75t_SL)
       1   10.4   78.1   69.1 1112.8 ^ u_sched/u_credit/_18160_/Y (AND4x2_ASAP7_75t_L)
       1   27.6  148.2   82.7 1251.1 ^ u_sched/u_context/_11704_/Y (XNOR2x2_ASAP7_75t_SL)
       1    4.5   33.3   79.9 1838.3 v u_sched/u_context/_13460_/Y (AO221x2_ASAP7_75t_SL)
                 445.5  147.5 2026.9 v u_sched/u_context/credit[1][22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              -1168.6   slack (VIOLATED)

Failing paths by start, worst slack of each group:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Endpoints
     - Worst (ps)
   * - ````u_sched/u_expand/cand_dest````, ````u_sched/u_context````
     - 92
     - -1,169
   * - ````u_sched/u_context/valid````, ````u_sched/u_context````
     - 75
     - -1,093
   * - ````u_sched/u_credit/return_valid````, ````u_context`` and ``u_credit````
     - 22
     - -1,091
   * - ````u_sched/limit````, ````u_context`` and ``u_credit````
     - 16
     - -1,015
   * - ````u_sched/en_data````, ````u_credit````, ````u_context`` and ``done````
     - 81
     - -821
   * - ````u_sched/en_word````, ````u_context````, ````u_expand`` and ``copies````
     - 725
     - -605
   * - ````u_reset_ctrl/core_rst````, ````u_regs/tbl_*`` and ``u_alloc/cmd_write````
     - 140
     - -543
   * - ````u_sched/u_expand/stage_valid`` and ``done````, ````u_sched/u_expand````
     - 54
     - -531
   * - ````u_sched/u_context/valid````, ````u_sched/u_credit````
     - 2,032
     - -471
   * - ````u_sched/rst_local````, ````u_credit/loaded`` and ``u_expand````
     - 23
     - -323
   * - ````u_regs/cmd_word````, ````u_regs/rsp_rdata````, ````dest_enable````, ````en_wr_dat``
     - a``    223
     - -322
   * - ````u_alloc/queue_count````, ````u_alloc/free_blocks````
     - 9
     - -275
   * - ````u_reset_ctrl/core_active````, ````in_ready`` (output)``
     - 1
     - -114

These are logic depth in the RTL, not placement: repair on the worst endpoint took the slack from -1,673 ps to -1,169 ps, and on an earlier netlist repair on every endpoint ran for over 20 minutes without passing -1,943 ps.
On the netlist before the last RTL changes the worst group ran from ``u_regs/tbl_table`` through the contexts and the credit array to ``u_sched/u_credit/credit`` (1,542 endpoints, -1,061 ps).

Run notes
---------

Timing-driven global placement rebuffered about 500 nets a minute at the top and would have taken over an hour, virtual or not, so the top is placed without timing and repaired in the place stage.
Repair there works on the worst endpoint for at most 500 moves (9 to 14 minutes), because repair of all 3,000 failing endpoints had not finished its first pass in 15 minutes.

The first grid joined the M2 rails to M6, which runs parallel to them, so pdngen stopped with ``PDN-0179``.
Via stacks from M2 to M7 then collided with the other net's M6 straps, which left every tenth rail pair open.
The rails now reach M6 through M5 straps in the top's regions, as inside the partitions.

The channel rows hold repeaters for the buses that cross the banks, and global placement first filled them with scheduler logic.
Soft blockages over the channels now keep it out and leave them to repair buffers.

Not checked here: hold (no clock tree yet), routing congestion, paths inside the partitions (flat timing), and the SRAM models, which are typical only.

Run after the scheduler and register pipelining
-----------------------------------------------

The top was placed again at commit ``015bf3f`` with the pipelined scheduler, the registered answer and decode of ``seg_regs``, the local resets of the allocator and the register unit, the registered ``in_ready`` enable, and repair on every failing endpoint within 1,000 moves (``make -f flow/flow.mk seg_top-place``, 24 minutes with both partitions rebuilt).

.. list-table::
   :header-rows: 1

   * - Item
     - Run above
     - This run
   * - Own cells at synthesis
     - 53,054
     - 52,921
   * - Placed cells, SLVT
     - 58,150, 5.0%
     - 56,879, 3.6%
   * - Setup WNS (clk)
     - -1,168.6 ps
     - -659.0 ps
   * - Setup TNS (clk)
     - -806 ns
     - -122 ns

Worst slack by unit, from the placed database (flip-flop data pins only)::

  unit u_alloc                      worst     -24.4 ps  failing 1
  unit u_ingress                    worst     315.8 ps  failing 0
  unit u_merge                      worst     158.1 ps  failing 0
  unit u_regs                       worst    -570.4 ps  failing 405
  unit u_sched                      worst     -40.6 ps  failing 7
  unit u_sched/u_context            worst    -659.0 ps  failing 151
  unit u_sched/u_credit             worst    -655.7 ps  failing 23
  unit u_sched/u_expand             worst    -456.7 ps  failing 25
  unit u_segmenter                  worst     101.7 ps  failing 0

The remaining paths are wire, not logic depth.
The worst ``seg_regs`` path runs from ``cmd_word[0]`` to ``answer_data[22]`` through 4 gates and 20 buffers, and the worst scheduler path from ``u_sched/limit[1]`` to ``u_context/eligible[9]`` through 12 gates and 13 buffers::

  u_regs/wire1778/Y (BUFx16f_ASAP7_75t_SL)       121   850
  u_regs/wire1499/Y (BUFx4f_ASAP7_75t_SL)         89  1376
  u_regs/answer_data[22]$_SDFF_PP0_/D                 1456   -570 slack (VIOLATED)
  u_sched/u_context/wire1290/Y (BUFx16f_ASAP7_75t_SL)  87  657
  u_sched/u_context/eligible[9]$_SDFF_PP0_/D               1548   -659 slack (VIOLATED)

The cause is the floorplan.
The top's own logic is 3.8 times its estimate, and the scheduler (about 30,000 cells) does not fit the 48 um east column under the edit partition, so placement spreads it, and the register unit that feeds it, over both the west strip and the east column, about 300 um apart.
The next floorplan must give the scheduler, the allocator and the merge one region of their own at about 55% (a wider east column), keep ``seg_regs``' configuration registers beside the scheduler, and leave only the AXI engine under the AXI pins.
Until then the top misses the specification's 941 ps by 659 ps at placement.

Run with the east cluster and the registered candidate destination
------------------------------------------------------------------

The floorplan now keeps the scheduler, the register unit's core side and the merge together during global placement: they form a group inside a region that covers the whole east column (``u_edit`` included), and the region is removed again after global placement so that repair buffers and the clock tree may go anywhere.
The east column is 82 um wide, as the plan gives it, and the west strip 26.5 um.
The expansion also registers its candidate's destination a cycle ahead (commit ``eeed4f4``), so the 256-way credit and enable reads start from a register.

The trial run kept the earlier partition outlines (``build/seg_top_try``, not committed as a layout); the committed run has the routed partitions' outlines (bank 141.8 x 143.6 um, edit 55.6 x 136.1 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Run at ``015bf3f``
     - Trial, earlier outlines
     - This run
   * - Die
     - 357.8 x 298.1 um
     - 378.2 x 297.0 um
     - 418.1 x 301.3 um
   * - Placed cells, SLVT
     - 56,879, 3.6%
     - 56,687, 1.5%
     - 57,659, 3.8%
   * - Setup WNS (clk)
     - -659.0 ps
     - -39.9 ps
     - -89.6 ps
   * - Setup TNS (clk)
     - -122 ns
     - -0.05 ns
     - -2.3 ns
   * - Failing endpoints
     - about 600
     - 3
     - 40

The trial met the placement target (about -47 ps). On the committed outlines the column is taller and the scheduler spreads over 300 um of it, and 40 endpoints fail, all in the scheduler: the context's ``hq_bytes`` (-89.6 ps), the credit array's ``read_stored`` (-83.0 ps), a credit clock-gate enable (-50.5 ps) and the contexts' ``eligible`` flags (-49.5 ps)::

  u_sched/u_context/hq_bytes[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)      -89.64 (VIOLATED)
  u_sched/u_credit/read_stored[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)     -83.04 (VIOLATED)
  u_sched/u_credit/_21230_/ENA (ICGx1_ASAP7_75t_R)                     -50.45 (VIOLATED)
  u_sched/u_context/eligible[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)      -49.50 (VIOLATED)

The worst of these paths ends in an unbuffered wire: ``hq_bytes[6]`` is driven by an AOI21x1 through 19 fF (233 ps of slew, 180 ps of delay), which setup repair had not reached within its bound of 1,000 moves.
With a bound of 4,000 moves (27 minutes) the same placement comes to -15.4 ps and -0.10 ns, inside the placement target::

  timing: placed         WNS    -15.4 ps  TNS     -101.8 ps
  place: 57820 cells, 884 SLVT (1.5%), utilization 79.3%

The remaining misses are three scan outputs (up to -15.4 ps, before the chains are stitched) and the credit array's ``read_stored`` and ``credit`` registers (up to -15.0 ps).
The flow's bound is now 4,000 moves at the top.

The placement picture above shows the run with 1,000 moves: the scheduler (red) fills the east column, the register unit's core side (violet) stands beside ``u_edit``, and the merge (teal) lies below ``u_edit`` and in the channels.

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

=============================  ==========================
Item                           Value
=============================  ==========================
Cells at first synthesis       54,238 own (estimate 14,000), 10,216 flip-flops, 411 clock gates
Cells at the last synthesis    51,046 own, 10,253 flip-flops, 411 clock gates
Die                            357.804 x 298.080 um (1.20 to 1)
West strip, east column        40.50 um, 47.63 um
Utilization, placed            81.3% with the partitions, 54,521 cells, 938 SLVT (1.7%)
Setup WNS, TNS (clk)           -1,060.5 ps, -2,188 ns, 3,421 endpoints below -47 ps
Setup WNS (axi_clk)            +141.6 ps
Scan flops                     10,253 of 10,253
=============================  ==========================

The worst path runs from the table-access register through the copy contexts and the credit array, back through the contexts and into a credit counter, through 24 gates and 15 buffers::

  Startpoint: u_regs/tbl_table[1]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_sched/u_credit/credit[747]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
       3   12.9  100.1   33.8  855.5 v u_sched/u_context/_14436_/Y (NOR2x2_ASAP7_75t_SL)
       1    0.7   19.2   65.0  920.5 v u_sched/u_credit/_11769_/Y (AO32x1_ASAP7_75t_SL)
       2    2.3   21.4   36.7 1066.8 v u_sched/u_credit/_17082_/Y (MAJx2_ASAP7_75t_L)
      10    9.9   22.9   61.5 1163.3 v u_sched/u_context/_10488_/Y (BUFx6f_ASAP7_75t_SL)
       1    5.6   38.8   64.5 1570.7 v u_sched/u_context/_11118_/Y (OR4x2_ASAP7_75t_SL)
       5   14.5   26.0   66.2 1761.5 v u_sched/u_credit/wire1113/Y (BUFx12_ASAP7_75t_L)
                             1948.6   data arrival time
                            -1060.5   slack (VIOLATED)

Failing paths by start and end, worst slack of each group:

=====================================================================  =========  ==========
Start, end                                                             Endpoints  Worst (ps)
=====================================================================  =========  ==========
``u_regs/tbl_table``, ``u_sched/u_credit/credit`` and ``stored_count``      1,542      -1,061
``u_regs/tbl_table``, ``u_sched/u_context/eligible`` and ``credit``           112      -1,038
``u_regs/tbl_table``, ``u_sched/copies``, context state, clock gates          648        -518
``u_sched/u_expand/cand_dest``, context state, ``copies``, ``expanded``       801        -511
``u_sched/u_context/abandon``, ``u_alloc/cmd_addr`` and ``cmd_enable``         12        -502
unnamed ``u_sched`` registers, ``u_alloc/free_blocks`` and ``free_map``       195        -329
``u_regs/cmd_word``, ``u_regs/rsp_rdata`` and ``dest_enable``                  70        -303
``u_reset_ctrl/core_rst``, registers in ``u_regs`` and ``u_sched``             40        -225
``u_alloc/u_link`` SRAM, ``u_alloc/walk_final``                                 1         -95
=====================================================================  =========  ==========

These are logic depth in the RTL, not placement: repair on the worst endpoint took the slack from -1,736 ps to -1,061 ps, and repair on every endpoint ran for over 20 minutes without passing -1,943 ps on an earlier netlist.

Run notes
---------

Timing-driven global placement rebuffered about 500 nets a minute at the top and would have taken over an hour, virtual or not, so the top is placed without timing and repaired in the place stage.
Repair there works on the worst endpoint for at most 500 moves (9 minutes), because repair of all 3,000 failing endpoints had not finished its first pass in 15 minutes.

The first grid joined the M2 rails to M6, which runs parallel to them, so pdngen stopped with ``PDN-0179``.
Via stacks from M2 to M7 then collided with the other net's M6 straps, which left every tenth rail pair open.
The rails now reach M6 through M5 straps in the top's regions, as inside the partitions.

The channel rows hold repeaters for the buses that cross the banks, but global placement also fills them with scheduler logic, which will crowd the buses there once they are routed.

Not checked here: hold (no clock tree yet), routing congestion, paths inside the partitions (flat timing), and the SRAM models, which are typical only.

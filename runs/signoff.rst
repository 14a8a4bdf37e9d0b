Sign-off runs
=============

Whole runs of the sign-off command (``signoff run signoff/LEVEL.toml``), both modes, on the routed database after the ECO stage.
The edit and bank partitions pass, and their recorded runs are described below. The top has not been signed off; its first whole run, on a first routed pass without an ECO stage, is described at the end.

Edit partition
--------------

The edit partition was built again with the flow at ``0e00454``: its M5 straps 2.7 um apart, and an ECO stage that also reroutes the nets of every cell within 1 um of a changed one.
``signoff run signoff/seg_edit.toml --record`` then passed::

  SIGNOFF PASS seg_edit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before it, without ``--record``, failed only on its pending rows for routing, LVS and electrical, under which nothing failed any more, and on the missing record.
Its figures are in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``eeed4f4``)
     - Recorded run
   * - Setup slack, hold slack
     - +82.3 ps, +4.3 ps
     - +62.6 ps, +6.4 ps
   * - Static IR drop, VDD and VSS
     - 0.73%, 0.84%
     - 0.29%, 0.43%
   * - Shorts at the register file
     - 1 (``rf_write_data[6]``)
     - none
   * - Pins over the slew limit at FF
     - 16
     - none
   * - Power (typical, sustained workload)
     - 24.83 mW
     - 24.82 mW
   * - Wire length
     - 58,414 um
     - 59,592 um

In the run between the two, built before the ECO stage rerouted neighbours, the short had moved to ``rf_write_data[11]`` and 5 pins were 0.003 ns over the slew limit.
The kit's view of ``fakeregfile_128x64`` draws its M4 supply stripes at the height of its M4 pins, 24 nm inside them, so the short may come back with another route; the check is in every run.

The first run's gate-level failures came from netlist registers starting at random before the synchronized reset; the testbench now holds the design's assertions off for the first ten cycles of the power-up reset, and every gate-level run has passed since.

The edit partition's ECO was run again after the stage gained its scan-input hold margin (flow at ``bcf5b6e``), followed by its GDS, its views and ``signoff run signoff/seg_edit.toml -j 6``.
It ended ``SIGNOFF PASS seg_edit: 28 passed``, with every recorded figure unchanged.

Bank partition
--------------

The bank's first whole run, on the layout of its second pass (``runs/partitions_route.rst``) after its first ECO, failed only on these items besides its stale pending rows::

  fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6], scan_in[7]
  fail hold/func/SS: -0.019533 ns (at least 0), scan_in[7] to rsp_data[89]$_SDFF_PP0_/SI; 5 of 8471 endpoints miss

DRC, LVS, routing, IR, gate-level simulation and the rest passed.
The scan inputs had no loads when the ports were buffered at placement, so a chain's first flop hung on its port.
The ECO stage now puts a buffer beside every such port after hold repair; the bank's ECO was run again with it (``scan_in[5]`` to ``scan_in[7]`` buffered, 0 routing markers, setup +35.0 ps).

The run after the ECO's rerun (``signoff run signoff/seg_bank.toml -j 4``, flow at ``0e00454``) ended::

  SIGNOFF FAIL seg_bank (not signed off): 25 passed; failed: electrical; open: slack, record

Its only failure was the pending row for the port buffers, under which nothing failed any more; the row has been removed, so the same layout now stands open on hold and on the record.
Hold from ``scan_in[0]`` to its chain's first flop misses on two endpoints::

  fail hold/func/SS: -0.011536 ns (at least 0), scan_in[0] to buffer_payload[0][45]$_DFFE_PP_/SI; 2 of 8471 endpoints miss
  fail hold/func/FF: -0.004787 ns (at least 0), scan_in[0] to buffer_payload[0][45]$_DFFE_PP_/SI; 1 of 8471 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - seg_bank
   * - Setup slack, hold slack
     - +29.7 ps, -11.5 ps
   * - Power (typical, sustained workload)
     - 38.56 mW
   * - Die, core
     - 20,369 um2, 19,757 um2
   * - Cells at synthesis
     - 13,920
   * - Wire length
     - 237,220 um
   * - Timed endpoints
     - 18,070

DRC, LVS, routing, IR, gate-level simulation, mutants and coverage pass.
The ECO stage ended at +5.2 ps of hold on its global-route parasitics, so the miss comes from the difference to sign-off's extraction on a path with no logic; a larger hold margin on the port paths, or a delay cell at each scan input, would close it.

Hold at the scan inputs is measured from a reference register 63 ps before the chain's first flop, and the flow's own extraction read the path 16.7 ps better than sign-off's.
The ECO stage now repairs a partition's scan inputs against an arrival of 8.2 ps instead of the constraints' 28.2 ps.
Its rerun on the same routed layout added 18 hold buffers for 15 endpoints and 403 buffers on ``scan_en``, and rerouted 11,127 nets with no marker left (22 minutes, flow at ``bcf5b6e``).

The run after it, ``signoff run signoff/seg_bank.toml -j 8 --record`` (27 minutes), ended::

  SIGNOFF PASS seg_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the margin
     - Signed off
   * - Setup slack
     - +29.7 ps
     - +30.8 ps
   * - Hold slack
     - -11.5 ps
     - +2.6 ps
   * - Power (typical, sustained workload)
     - 38.56 mW
     - 38.56 mW
   * - Wire length
     - 237,220 um
     - 237,190 um

Its figures are recorded in ``runs/signoff.csv``.
The mutation check passed with five survivors in the bank, listed with the open items in the README.

Both partitions rebuilt for the fifth top run
---------------------------------------------

Both partitions were built again from their synthesized netlists with the flow at ``447bf43`` and later: the bank's read port driven by BUFx12f cells, the ECO stage repairing hold to 10 ps in a partition, and then slew and capacitance with 20% of margin.
Each step was judged by a whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Verdict and misses
   * - Edit partition, ``--record``
     - ``447bf43``, hold margin 10 ps
     - ``SIGNOFF PASS seg_edit``: setup +61.8 ps, hold +6.3 ps, 24.82 mW, 59,603 um of wire
   * - Bank, first rebuild
     - ``8b90252``, hold margin 5 ps
     - ``SIGNOFF FAIL``, setup +55.2 ps: grid (1,110 supply pins of the new BUFx12f cells on no net: the global connection skipped cells already kept from change), ir (the same cells' current cannot be counted), slack (hold -2.8 ps at FF on ``data_info[16]`` to ``buffer_info[1][20]/SI``, where the flow's own extraction read +5.0 ps), record
   * - Bank, second rebuild
     - ``447bf43``, supplies connected first, hold margin 10 ps
     - stopped after 24 minutes with every check passed so far but electrical: one pin 0.05 ps over the 320 ps slew limit at SS (``place2245/A`` on ``sram_addr[4]``), which the flow's own final extraction also reads (320.05 ps) after its ECO repaired the net to 288 ps on the global route's estimate; its setup and hold checks passed
   * - Edit partition, ``--record``
     - ``459a1f9``, slew and capacitance repaired with 20% of margin
     - ``SIGNOFF PASS seg_edit``: setup +64.2 ps, hold +6.7 ps, 24.83 mW, 59,600 um of wire; these figures are the ones in ``runs/signoff.csv``
   * - Bank, third rebuild, ``--record``
     - ``459a1f9``, slew and capacitance repaired with 20% of margin
     - ``SIGNOFF PASS seg_bank``: setup +37.2 ps, hold +4.9 ps, 38.70 mW, 236,720 um of wire; these figures are the ones in ``runs/signoff.csv``

Both partitions signed off again on the RTL of ``8a873eb``
-----------------------------------------------------------

Each partition's design includes the top's RTL, for its bench, coverage and mutants, so the register unit's change (``e4976cb``) and the credit unit's (``adf2ca2``, ``8a873eb``) made their recorded runs older than the RTL (the top's ``levels`` check).
Both were run again, whole, on the same routed databases and views (flow at ``459a1f9``), with ``signoff run signoff/LEVEL.toml -j 3 --record``::

  SIGNOFF PASS seg_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS seg_edit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every recorded figure is unchanged but power, which follows the bench's activity: 38.67 mW in the bank (38.70 before) and 24.85 mW in the edit partition (24.82).

Both partitions rebuilt and signed off again on the RTL of ``bca4117``
----------------------------------------------------------------------

The build folder was lost with the machine, so both partitions were rebuilt from the committed files (flow at ``4cc1b05``, bank on 7 threads and edit on 5, side by side, about 30 minutes to GDS and views); their synthesized netlists are byte-identical to those of the RTL at ``bca4117``, whose change (the segmenter's prefetch, R-23) lies outside them.
The top's RTL change made their sign-off runs older than the RTL that their designs include, so both were run again, whole, with ``signoff run signoff/LEVEL.toml -j 3``::

  SIGNOFF PASS seg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS seg_edit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure equals the one recorded in ``runs/signoff.csv`` (bank: setup +37.2 ps, hold +4.9 ps, 38.675 mW, 13,920 cells; edit: setup +64.2 ps, hold +6.65 ps, 24.85 mW, 3,437 cells), so the record check passed on both.

Both partitions rebuilt again for the fourteenth top run
--------------------------------------------------------

The machine was replaced once more, and both partitions were rebuilt from the committed files (flow at ``5fcfa19``, bank on 6 threads and edit on 5, side by side, about 45 minutes to GDS and views beside the top's synthesis).
``signoff run signoff/LEVEL.toml`` (``-j 3`` for the bank, ``-j 2`` for the edit partition, beside the top's flow run) read::

  SIGNOFF PASS seg_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS seg_edit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure again equals the one in ``runs/signoff.csv`` (bank: setup +37.2 ps, hold +4.9 ps, 38.675 mW, 13,920 cells; edit: setup +64.2 ps, hold +6.65 ps, 24.85 mW, 3,437 cells).

Top, first routed pass
----------------------

``signoff run signoff/seg_top.toml -j 10 --out build/signoff/seg_top`` on the sixth top run (RTL at ``e4976cb``, flow at ``5552d27`` to ``8f9982e``, detailed routing bounded to two rounds with 35,311 markers left, ECO stage skipped; ``runs/seg_top_route.rst``), with the partitions' routed views from the flow at ``459a1f9``.
The run's configuration and pending rows were those of ``5a88465``, written before the top was routed, so every check under which nothing failed any more failed on its stale pending row; those rows are removed, and the AXI fields that the interface leaves unused are now listed under ``[[allow]]``.
The tool's own lines for the checks that had ended when this was written (about 44 minutes in; DRC, and with it the verdict, had not ended, and is not recorded here):

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  antenna      0 of 1 items passed, 45 s
            fail pending/*: nothing fails under the pending row seg_top:antenna: remove the row
    OPEN  size         1 of 2 items passed, 71 s
            fail cells: 49759 cells (at most 42000), buffers and ties aside; 28000 planned
    FAIL  placement    4 of 5 items passed, 78 s            (stale pending row only)
    PASS  design       14 of 14 items passed, 97 s
    PASS  bench        16 of 16 items passed, 122 s
    OPEN  structure    4 of 6 items passed, 137 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
            fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_arprot[0], axi_arprot[1], axi_arprot[2] and 5 more
    FAIL  crossings    2 of 3 items passed, 174 s           (stale pending row only)
    PASS  coverage     3 of 3 items passed, 180 s
    FAIL  grid         7 of 8 items passed, 468 s           (stale pending row only)
    FAIL  parasitics   3 of 4 items passed, 474 s           (stale pending row only)
    FAIL  equiv        6 of 7 items passed, 497 s           (stale pending row only)
    OPEN  electrical   1 of 13 items passed, 499 s
            fail slew/func/SS: 3415 pins over; worst u_merge/_3131_/A 4.531 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst u_merge/eg_payload[495]$_SDFF_PP0_/QN 47.51 fF (at most 46.08)
    OPEN  slack        24 of 36 items passed, 502 s
            fail setup/func/SS: -0.39923 ns (at least 0), u_sched/u_credit/match_dest[3]$_SDFF_PP0_/QN to u_sched/u_credit/stored_count[1]$_DFF_P_/D; 1521 of 24405 endpoints miss, by 112.1 ns in all
            fail output_setup/func/SS: -0.22233 ns (at least 0), u_merge/eg_payload[81]$_SDFF_PP0_/QN to eg_payload[81]; 475 of 698 endpoints miss, by 36.56 ns in all
            fail hold/func/FF: -0.052338 ns (at least 0), u_sched/u_context/remaining[0][36]$_DFFE_PP_/QN to u_sched/u_context/wait_on[1][43]$_SDFF_PP0_/SI; 1155 of 24405 endpoints miss, by 12.98 ns in all
    FAIL  corners      11 of 12 items passed, 504 s         (stale pending row only)
    FAIL  gatesim      24 of 25 items passed, 724 s         (stale pending row only)
    FAIL  power        4 of 5 items passed, 978 s           (stale pending row only)
    FAIL  macros       15 of 16 items passed, 1040 s        (stale pending row only)
    PASS  mutants      2 of 2 items passed, 1070 s
    FAIL  exceptions   3 of 4 items passed, 1559 s          (stale pending row only)
    FAIL  constrained  19 of 20 items passed, 1561 s        (stale pending row only)
    OPEN  clocks       11 of 16 items passed, 1561 s
            fail port_skew/func/SS/clk: 0.12246 ns (at most 0.047059), u_alloc/free_map[182]$_SDFFE_PP1P_/CLK at 0.872, mean 0.7495; 4 of 932 port registers over
            fail slew/func/TT: 116.8 ps (at most 60), u_sched/u_context/rd_valid[0]$_SDFF_PP0_/CLK; 1 of 10739 pins over
    FAIL  sdc          21 of 22 items passed, 1571 s        (stale pending row only)
    OPEN  ir           0 of 2 items passed, 2129 s
            fail drop/VSS: 6.5984 % (at most 2.5), 46.2 mV at u_bank2 (111.444, 72.904)
            fail drop/VDD: 7.0211 % (at most 2.5), 49.1 mV at u_bank2 (111.636, 72.9)
    OPEN  lvs          6 of 7 items passed, 2196 s
            fail shorts: 901 shorts: VDD to VSS to _00_ to axi_awaddr[14], axi_awaddr[4] to axi_wdata[0], axi_wdata[11] to u_regs/net3725, in_data[52] to in_tag[8], merge_crc[100] to merge_crc[4] to u_merge/_1793_ and 896 more
    OPEN  routing      4 of 40 items passed, 2600 s
            fail rules/Cut_Short/V2: 261 in .../routing/violations.txt: cell_data[14] and cell_data[45] at 18.873 182.331 um, ...
            fail rules/Lef58CutSpacingTable/V3: 969 in .../routing/violations.txt: VDD and net2102 at 190.534 129.849 um, ...
            fail rules/Lef58EolKeepOut/M2: 5786 in .../routing/violations.txt: _00_ and merge_data[1609] at 357.966 142.632 um, ...
            (36 rule and layer items fail in all; the lines are cut here)

The electrical and slack lines list the func-mode corners; shift mode repeats the same slew and hold misses.
The gate-level simulation of the routed top's netlist passed, and so did equivalence with scan held off.

Top, seventh run
----------------

``signoff run signoff/seg_top.toml -j 14 --out build/signoff/seg_top`` on the seventh top run (RTL at ``e4976cb``, flow at ``81cacd7`` to ``f1e6125``, placed at a density of 0.45, detailed routing bounded to two rounds with 15,536 markers left, ECO stage skipped; ``runs/seg_top_route.rst``), with the partitions' routed views from the flow at ``459a1f9`` and the pending rows of the sixth run.
The tool's own lines (open rows' reasons cut here):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    OPEN  size         1 of 2 items passed, 44 s
            fail cells: 49759 cells (at most 42000), buffers and ties aside; 28000 planned
    PASS  placement    4 of 4 items passed, 52 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  crossings    2 of 2 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 352 s
    PASS  grid         7 of 7 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 480 s
    OPEN  electrical   1 of 13 items passed, 482 s
            fail slew/func/SS: 3290 pins over; worst u_merge/_2893_/A 6.157 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst u_sched/u_credit/_15718_/Y 30.53 fF (at most 23.04)
    OPEN  slack        22 of 36 items passed, 491 s
            fail setup/func/SS: -0.57381 ns (at least 0), u_sched/u_expand/load_dest[6]$_DFFE_PP_/QN to u_sched/u_credit/read_stored[2]$_DFFE_PP_/D; 458 of 24405 endpoints miss, by 20.05 ns in all
            fail output_setup/func/SS: -0.19723 ns (at least 0), u_merge/eg_payload[46]$_SDFF_PP0_/QN to eg_payload[46]; 400 of 698 endpoints miss, by 27.65 ns in all
            fail hold/func/SS: -0.094297 ns (at least 0), u_sched/u_credit/credit[517]$_DFFE_PP_/QN to u_sched/u_credit/credit[493]$_DFFE_PP_/SI; 45 of 24405 endpoints miss, by 1.431 ns in all
            fail hold/func/FF: -0.1257 ns (at least 0), u_sched/u_credit/loaded[112]$_SDFFE_PP0P_/QN to u_sched/u_credit/credit[498]$_DFFE_PP_/SI; 730 of 24405 endpoints miss, by 17.82 ns in all
            fail output_hold/func/FF: -0.00068 ns (at least 0), u_regs/u_engine/axi_rdata[11]$_SDFFE_PP0P_/QN to axi_rdata[11]; 6 of 698 endpoints miss, by 0.001725 ns in all
            (14 items fail in all, with the TT corner and shift mode; the lines are cut here)
    PASS  corners      11 of 11 items passed, 501 s
    PASS  power        4 of 4 items passed, 504 s
    PASS  macros       15 of 15 items passed, 545 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  exceptions   3 of 3 items passed, 1302 s
    OPEN  clocks       13 of 16 items passed, 1302 s
            fail port_skew/func/SS/clk: 0.099233 ns (at most 0.047059), u_merge/eg_payload[368]$_SDFF_PP0_/CLK at 0.8754, mean 0.7761; 171 of 932 port registers over
    PASS  constrained  19 of 19 items passed, 1302 s
    PASS  sdc          21 of 21 items passed, 1304 s
    OPEN  ir           0 of 2 items passed, 1511 s
            fail drop/VSS: 6.5989 % (at most 2.5), 46.2 mV at u_bank2 (111.444, 72.904)
            fail drop/VDD: 7.0216 % (at most 2.5), 49.2 mV at u_bank2 (111.636, 72.9)
    OPEN  lvs          6 of 7 items passed, 1740 s
            fail shorts: 632 shorts: VDD to VSS to cfg_index[7] to cfg_rdata[103], merge_data[741] to u_merge/_1791_, ... and 627 more
    OPEN  routing      4 of 40 items passed, 1830 s
            (15,570 violations in routing/violations.txt: 3,101 end-of-line keep-outs on M2, 1,779 on M4, 1,722 on M3, 1,489 spacing on M3, 1,407 shorts on M2 and the rest; 36 rule and layer items fail)
    OPEN  rtl          3 of 6 items passed, 3637 s
            fail outputs: 1 of 652 outputs differ from the RTL: axi_rresp[1]
            fail registers: 956 of 10425 registers' next states differ from the RTL: u_alloc.queue_block[1][0], ... and 951 more
            fail macros: 29 of 2562 macro inputs differ from the RTL: u_edit/cl_req_valid, u_bank3/rd_valid, u_bank2/rd_addr[0], ... and 24 more
            note: 389 registers of the RTL have no partner: u_alloc.queue_block[2][6], ...
            note: 343 registers of the final netlist have no partner: u_alloc.queue_block[0][10], ...
    OPEN  drc          3 of 22 items passed, 4379 s
            (19 rule items fail: M4.S.2 622, M4.AUX.3 406, M4.S.1 372, V4.S.1-2-3 168, M5.S.2 158, M6.W.2 58, M6.S.2 36 and others from the routing markers; V6.S.1-2-3 3,830, with the tool's hint "in the grid's via arrays, give add_pdn_connect a wider -cut_pitch")
    OPEN  levels       0 of 2 items passed, 0 s
            fail seg_bank: build/signoff/seg_bank/report.json says PASS, but changed since: rtl/seg_axi_engine.sv, rtl/seg_regs.sv
            fail seg_edit: build/signoff/seg_edit/report.json says PASS, but changed since: rtl/seg_axi_engine.sv, rtl/seg_regs.sv
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN seg_top (not signed off): 19 passed; open: size, rtl, routing, ir, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

This is the top's first whole sign-off run that ended (1 hour 13 minutes, most of it DRC in 292 windows); every failing item fell under a pending row, so the verdict is OPEN.
The rtl check, which had not ended on the sixth run, compares the final netlist's next-state functions with the RTL's, register by register: it paired all but 389 of the RTL's registers and 343 of the netlist's (names in ``u_alloc.queue_block`` among them) and found 956 registers, one output and 29 macro inputs that differ, while the gate-level simulation of the same netlist passed all 24 of its items and equivalence with scan held off passed; the difference is not traced yet.
The levels check finds the partitions' passing runs older than the register unit's RTL change at ``e4976cb``: a partition's design includes the top's RTL, since it is tested where it stands.

Top, ninth run
--------------

``signoff run signoff/seg_top.toml -j 12 --out build/signoff/seg_top`` on the ninth top run (RTL at ``bca4117``, flow at ``4cc1b05``, detailed routing to 61 markers in six rounds, ECO stage skipped; ``runs/seg_top_route.rst``), with both partitions rebuilt by the same flow and signed off on the same RTL (above), and the pending rows of the seventh run. The tool's own lines, shortened where marked::

    OPEN  size         1 of 2 items passed, 28 s
            fail cells: 49646 cells (at most 42000), buffers and ties aside; 28000 planned
    PASS  placement, design, bench, structure, coverage, crossings, equiv, grid, gatesim, macros, parasitics
    OPEN  electrical   7 of 13 items passed, 330 s
            fail slew/func/SS: 1216 pins over; worst u_merge/_2499_/B 5.56 ns (at most 0.32), u_merge/_3276_/A 5.56 ns (at most 0.32)
            (the same item in shift mode and at TT and FF)
    OPEN  slack        27 of 36 items passed, 333 s
            fail setup/func/SS: -0.19845 ns (at least 0), u_sched/u_credit/match_dest[3]$_SDFF_PP0_/QN to u_sched/u_credit/match_counts[40]$_DFFE_PP_/D; 633 of 25040 endpoints miss, by 25.14 ns in all
            fail output_setup/func/SS: -0.12834 ns (at least 0), u_merge/eg_payload[419]$_SDFF_PP0_/QN to eg_payload[419]; 93 of 698 endpoints miss, by 3.463 ns in all
            fail hold/func/FF: -0.08815 ns (at least 0), u_merge/eg_payload[328]$_SDFF_PP0_/QN to u_merge/eg_payload[323]$_SDFF_PP0_/SI; 1311 of 25040 endpoints miss, by 16.61 ns in all
            (and output setup at TT, hold at SS and TT, and hold in shift mode)
    PASS  corners, power, mutants, exceptions
    OPEN  clocks       11 of 16 items passed, 918 s
            fail port_skew/func/SS/clk: 0.11225 ns (at most 0.047059), u_merge/eg_payload[409]$_SDFF_PP0_/CLK at 0.9048, mean 0.7926; 163 of 931 port registers over
            fail slew/func/TT: 98.71 ps (at most 60), u_sched/u_context/rd_valid[2]$_SDFF_PP0_/CLK; 2 of 11054 pins over
            (port skew at TT and FF, clock slew in shift mode)
    PASS  constrained, sdc
    OPEN  lvs          6 of 7 items passed, 1078 s
            fail shorts: 13 shorts: VDD to merge_data[212], net1499 to net3025, net1589 to net1922 to net2386 to net4002, rsp_data[1078] to rsp_data[1296] to rsp_data[164], net1965 to rsp_data[1420] and 8 more
    OPEN  ir           0 of 2 items passed, 1230 s
            fail drop/VSS: 4.2383 % (at most 2.5), 29.7 mV at u_bank2 (111.444, 72.904)
            fail drop/VDD: 4.257 % (at most 2.5), 29.8 mV at u_bank0 (111.636, 228.42)
    OPEN  routing      4 of 24 items passed, 1247 s
            (61 markers, the detailed router's own, in 20 rule and layer items)
    FAIL  rtl          7 of 8 items passed, 1910 s
            fail pending/*: nothing fails under the pending row seg_top:rtl: remove the row
    OPEN  drc          3 of 8 items passed, 2513 s
            fail rule/M4.AUX.3: 2, M4.S.1: 4, M4.S.2: 4, M6.S.2: 4, V6.S.1-2-3: 3, all at x 195 to 207 um, y 144 to 151 um
    FAIL  levels       2 of 3 items passed, 0 s
            fail pending/*: nothing fails under the pending row seg_top:levels: remove the row
    PASS  goals        2 of 2 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL seg_top (not signed off): 19 passed; failed: rtl, levels; open: size, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 42 minutes, most of it DRC in 292 windows.
The verdict is FAIL only because two checks now pass under their old pending rows: the rtl check pairs every register of the final netlist with the RTL's and finds no difference (956 differing registers and 389 unpaired ones on the seventh run, before the flow mapped the top's arrays one register a word), with 64 of 36,437 compare points resting on 20,000 random cycles rather than a proof; and the levels check finds both partitions' passing runs current.
Both rows are removed, and the other rows of ``signoff/pending`` now carry this run's figures.
The grid's via arrays no longer break V6 spacing (3,830 on the seventh run), and the DRC and LVS items left sit at the routing markers where the channels cross.
The electrical item is one tie-low net of the merge with 552 loads (551 of the 1,216 pins) and the rest of the nets that an ECO would repair; the hold misses sit between neighbours of the merge's scan chains and across the partitions' edges into the merge, and the port skew shows the egress registers 112 ps after the mean once routed, although the clock-tree stage left none over 47 ps on its placement estimate.
The ir item is the tool's block model (design review R-21); the project's own check (``make ir-top``) passes on this run at 1.52%, and ``make ir-total`` at 1.93% with a partition's own drop.

Top, ECO trial on the ninth run
-------------------------------

``signoff run signoff/seg_top.toml -j 12 --out build/signoff/seg_top`` on the second ECO trial of ``runs/seg_top_route.rst`` (the ninth run's routed database through the ECO stage at ``f82be67``: port registers moved on the extracted clock, repair on extracted parasitics, every net routed again, 887 routing markers), with the ninth run's pending rows. The tool's own lines, shortened where marked::

    OPEN  size         1 of 2 items passed, 30 s
    PASS  placement, bench, structure, design, crossings, coverage, equiv, gatesim, mutants, power, grid, parasitics, corners, exceptions, constrained, sdc, macros
    OPEN  electrical   1 of 13 items passed, 785 s
            fail slew/func/SS: 712 pins over; worst wire2037/A 2.514 ns (at most 0.32), wire2850/A 2.467 ns (at most 0.32)
            fail capacitance/func/SS: 23 pins over; worst wire16180/Y 122.5 fF (at most 92.16), wire16150/Y 120.7 fF (at most 92.16)
            (the same items in shift mode and at TT and FF)
    OPEN  slack        24 of 36 items passed, 791 s
            fail setup/func/SS: -1.139 ns (at least 0), u_segmenter/wr_data[213]$_DFF_P_/QN to u_bank3/wr_data[213]; 2552 of 25040 endpoints miss, by 470.5 ns in all
            fail output_setup/func/SS: -0.36695 ns (at least 0), u_ingress/accept_q$_DFF_P_/QN to in_ready; 22 of 698 endpoints miss, by 2.333 ns in all
            fail hold/func/SS: -0.57966 ns (at least 0), u_segmenter/c1_crc_high[28]$_DFFE_PN_/QN to u_segmenter/wr_crc[28]$_DFF_P_/D; 871 of 25040 endpoints miss, by 249.7 ns in all
            fail hold/func/FF: -0.50255 ns (at least 0), u_regs/answer_data[21]$_SDFF_PP0_/QN to u_regs/rsp_rdata[21]$_SDFFE_PP0P_/D; 1460 of 25040 endpoints miss, by 246.5 ns in all
            (and the same at TT, and hold in shift mode)
    OPEN  lvs          6 of 7 items passed, 1328 s
            fail shorts: 48 shorts: clknet_3_1_0_clk_regs to merge_data[120] to merge_data[122] to merge_data[131], merge_crc[12] to rsp_data[69], ... and 43 more
    OPEN  clocks       9 of 16 items passed, 1428 s
            fail port_skew/func/SS/clk: 0.5742 ns (at most 0.047059), u_ingress/port_beat[216]$_DFF_P_/CLK at 1.398, mean 0.824; 127 of 931 port registers over
            fail slew/func/TT: 105.28 ps (at most 60), u_sched/u_context/rd_valid[2]$_SDFF_PP0_/CLK; 2 of 11054 pins over
            (port skew at TT and FF and in shift mode, clock slew in shift mode)
    OPEN  ir           0 of 2 items passed, 1760 s
            fail drop/VSS: 4.2383 % (at most 2.5), 29.7 mV at u_bank2 (111.444, 72.904)
            fail drop/VDD: 4.2571 % (at most 2.5), 29.8 mV at u_bank0 (111.636, 228.42)
    OPEN  routing      4 of 29 items passed, 2163 s
            (the router's 887 markers in 25 rule and layer items, V6 cut shorts among them)
    PASS  rtl          7 of 7 items passed, 2418 s

    OPEN  drc          3 of 8 items passed, 3000 s
            fail rule/M5.S.2: 6, M6.S.2: 12, M7.S.2: 16, V4.S.1-2-3: 2, V6.S.1-2-3: 25, all near x 194 to 198 um, y 143 to 147 um
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN seg_top (not signed off): 21 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 50 minutes beside the next ECO trial. Every failure fell under a pending row, so the verdict is OPEN.
The tie-low net is gone from the electrical items (the stage's 577 ties), but the trial is worse than the ninth run on every other open check, for the two causes that ``runs/seg_top_route.rst`` gives (new clock buffers on upper nets of the tree, repair blind to the wires of the nets it changed). The build's top layout is the ninth run's again, and the pending rows stand for it.
The ir check, tried again with signoff 1.6d, reads the same 4.26% and 4.24% as on the ninth run.

Top, third ECO trial on the ninth run
-------------------------------------

``signoff run signoff/seg_top.toml -j 10 --out build/signoff/seg_top`` on the third ECO trial of ``runs/seg_top_route.rst`` (the ninth run's routed database through the ECO stage as committed at ``8da5fbc`` and ``25fc560``: repair on the global route's estimate, every net routed again from the incremental global route's guides, ten rounds, 12 routing markers), with the ninth run's pending rows. The tool's own lines, shortened where marked::

    OPEN  size         1 of 2 items passed, 31 s
    PASS  placement, structure, bench, design, crossings, coverage, equiv, grid, gatesim, parasitics, corners, mutants, power, macros, exceptions, constrained, sdc, rtl, levels, goals
    OPEN  electrical   7 of 13 items passed, 519 s
            fail slew/func/SS: 240 pins over; worst u_bank1/wr_data[382] 1.048 ns (at most 0.32), wire1415/A 0.9886 ns (at most 0.32)
            (the same item in shift mode, and at TT with 104 pins and FF with 91)
    OPEN  slack        28 of 36 items passed, 520 s
            fail setup/func/SS: -0.11973 ns (at least 0), u_sched/u_credit/match_dest[2]$_SDFF_PP0_/QN to u_sched/u_credit/match_counts[16]$_DFFE_PP_/D; 627 of 25040 endpoints miss, by 25.48 ns in all
            fail output_setup/func/SS: -0.078677 ns (at least 0), u_merge/eg_payload[38]$_SDFF_PP0_/QN to eg_payload[38]; 105 of 698 endpoints miss, by 2.805 ns in all
            fail hold/func/SS: -0.050305 ns (at least 0), eg_credit_valid to u_merge/cr_valid$_SDFF_PP0_/D; 471 of 25040 endpoints miss, by 6.239 ns in all
            fail hold/func/FF: -0.034169 ns (at least 0), u_sched/copies[14][3]$_DFFE_PP_/QN to u_sched/any_copy[13]$_SDFFE_PP0P_/SI; 417 of 25040 endpoints miss, by 3.401 ns in all
            (hold at TT -0.031 ns, and the same hold items in shift mode)
    OPEN  lvs          6 of 7 items passed, 1074 s
            fail shorts: 7 shorts: port_net_4719434 to u_ingress/_2941_, u_ingress/_1486_ to u_ingress/_2960_, net1483 to rsp_data[1464], net1197 to net16314, net2674 to net2910 and 2 more
    OPEN  clocks       11 of 16 items passed, 1132 s
            fail port_skew/func/SS/clk: 0.13088 ns (at most 0.047059), u_merge/eg_payload[405]$_SDFF_PP0_/CLK at 0.908, mean 0.7771; 407 of 931 port registers over
            fail slew/func/TT: 114.04 ps (at most 60), u_sched/u_context/rd_valid[2]$_SDFF_PP0_/CLK; 2 of 11054 pins over
            (port skew at TT 110.4 ps and FF 98.6 ps, clock slew in shift mode)
    OPEN  ir           0 of 2 items passed, 1441 s
            fail drop/VSS: 4.2383 % (at most 2.5), 29.7 mV at u_bank2 (111.444, 72.904)
            fail drop/VDD: 4.257 % (at most 2.5), 29.8 mV at u_bank0 (111.636, 228.42)
    OPEN  routing      4 of 11 items passed, 1681 s
            (12 markers in 6 rule and layer items: 10 at x 184 to 196 um, y 142 to 165 um, where the channels cross, and 2 at x 6 um, y 159 um, in the ingress at the west edge)
    FAIL  drc          3 of 4 items passed, 2697 s
            fail pending/*: nothing fails under the pending row seg_top:drc: remove the row
            note: the deck ran on 292 of the die's 1457 windows; --seed draws others
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL seg_top (not signed off): 21 passed; failed: drc; open: size, routing, ir, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 45 minutes beside the tenth top run's clock-tree and global-routing stages.
Against the ninth run without an ECO, setup improved from -198.5 to -119.7 ps (627 endpoints), outputs from -128.3 to -78.7 ps, hold at FF from -88.2 to -34.2 ps (417 endpoints), slew from 1,216 to 240 pins, LVS from 13 shorts to 7, and DRC passed in its 292 windows (17 markers on the ninth run); the verdict is FAIL only because the DRC row is now stale.
Port skew grew from 112.3 to 130.9 ps (407 port registers over), and clock slew from 98.7 to 114.0 ps on the same two pins; the ECO stage does not touch the clock tree, so both follow the reroute of every net.
The worst slew is the write data from the segmenter in the west strip to ``u_bank1``, 1.05 ns on one input.
The ir check, still at signoff 1.6d, reads the same 4.26% and 4.24%.

Top, tenth run
--------------

``signoff run signoff/seg_top.toml -j 11 --out build/signoff/seg_top`` on the tenth top run (``runs/seg_top_route.rst``: RTL at ``bca4117``, flow at ``47dea0b``, the committed flow from the clock tree on, the ECO stage's routing ending with no marker), testbench at ``3a3bec4``, with the ninth run's pending rows. The tool's own lines, shortened where marked::

    OPEN  size         1 of 2 items passed, 31 s
            fail cells: 49646 cells (at most 42000), buffers and ties aside; 28000 planned
    PASS  placement, bench, structure, design, crossings, equiv, coverage, gatesim, grid, parasitics, power, corners, mutants, exceptions, constrained, sdc, macros, rtl, levels, goals
    OPEN  electrical   7 of 13 items passed, 471 s
            fail slew/func/SS: 267 pins over; worst wire1665/A 0.9901 ns (at most 0.32), wire1870/A 0.6897 ns (at most 0.32)
            (the same item in shift mode, and at TT with 122 pins and FF with 106)
    OPEN  slack        28 of 36 items passed, 472 s
            fail setup/func/SS: -0.17689 ns (at least 0), u_sched/u_credit/match_dest[2]$_SDFF_PP0_/QN to u_sched/u_credit/match_counts[57]$_DFFE_PP_/D; 671 of 25040 endpoints miss, by 24.53 ns in all
            fail output_setup/func/SS: -0.050144 ns (at least 0), u_merge/eg_payload[178]$_SDFF_PP0_/QN to eg_payload[178]; 31 of 698 endpoints miss, by 0.5616 ns in all
            fail hold/func/SS: -0.032821 ns (at least 0), u_segmenter/c1_data[162]$_DFFE_PN_/QN to u_segmenter/wr_data[162]$_DFF_P_/D; 239 of 25040 endpoints miss, by 2.761 ns in all
            fail hold/func/TT: -0.021598 ns (at least 0), u_sched/u_context/remaining[7][1]$_DFFE_PP_/QN to u_sched/u_context/next_ok[5]$_SDFFE_PP0P_/SI; 190 of 25040 endpoints miss, by 1.837 ns in all
            fail hold/func/FF: -0.030709 ns (at least 0), u_merge/eg_payload[352]$_SDFF_PP0_/QN to u_sched/u_credit/loaded[234]$_SDFFE_PP0P_/SI; 413 of 25040 endpoints miss, by 3.259 ns in all
            (and the same hold items in shift mode)
    OPEN  clocks       11 of 16 items passed, 920 s
            fail port_skew/func/SS/clk: 0.062535 ns (at most 0.047059), u_merge/eg_payload[419]$_SDFF_PP0_/CLK at 0.8352, mean 0.7726; 152 of 931 port registers over
            fail slew/func/TT: 97.099 ps (at most 60), u_sched/u_context/rd_valid[2]$_SDFF_PP0_/CLK; 2 of 11054 pins over
            (port skew at TT 56.9 ps and FF 52.8 ps with 116 registers over each, clock slew in shift mode)
    FAIL  lvs          7 of 8 items passed, 920 s
            fail pending/*: nothing fails under the pending row seg_top:lvs: remove the row
    OPEN  ir           0 of 2 items passed, 1231 s
            fail drop/VSS: 4.2383 % (at most 2.5), 29.7 mV at u_bank2 (111.444, 72.904)
            fail drop/VDD: 4.2571 % (at most 2.5), 29.8 mV at u_bank0 (111.636, 228.42)
    FAIL  routing      6 of 7 items passed, 1320 s
            fail pending/*: nothing fails under the pending row seg_top:routing: remove the row
    FAIL  drc          3 of 4 items passed, 2386 s
            fail pending/*: nothing fails under the pending row seg_top:drc: remove the row
            note: the deck ran on 292 of the die's 1457 windows; --seed draws others
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL seg_top (not signed off): 21 passed; failed: routing, drc, lvs; open: size, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 40 minutes, beside the project's own checks.
This is the first top layout with no routing marker, no LVS short and no DRC marker in the deck's windows; the verdict is FAIL only because those three pending rows were now stale, and they are removed, so the layout stands open on size, ir (the tool's block model, R-21), slack, clocks, electrical and the record.
Against the third ECO trial on the ninth run, hold at FF (-30.7 ps against -34.2 ps), outputs (-50.1 ps against -78.7 ps) and port skew (62.5 ps against 130.9 ps) are better, setup is worse (-176.9 ps against -119.7 ps, the same credit-unit path), and slew is about the same (267 pins against 240).
The DRC item covers the 292 windows that the tool drew; the other windows were not run.

With the rows updated, ``signoff run signoff/seg_top.toml --only lock,routing,lvs,slack,clocks,electrical,size --out build/signoff/seg_top_pending`` on the same layout ended ``SIGNOFF PARTIAL seg_top (not signed off): 3 passed; open: size, slack, clocks, electrical``: routing and LVS pass with no row, and no row is stale. DRC, ir and the record were not part of that run.

Top, eleventh run
-----------------

``signoff run signoff/seg_top.toml -j 10 --out build/signoff/seg_top_r11`` on the eleventh top run (``runs/seg_top_route.rst``: the tenth run's routed database, RTL at ``bca4117``, taken through the timing ECO stage at ``800b1b1`` and the route fix at ``303ed8f``), testbench at ``3a3bec4``, with the tenth run's pending rows. The tool's own lines, shortened where marked::

    OPEN  slack        28 of 36 items passed, 645 s
            fail setup/func/SS: -0.088704 ns (at least 0), u_sched/en_word[2]$_DFF_P_/QN to u_sched/u_credit/_20844_/ENA; 356 of 25040 endpoints miss, by 6.177 ns in all
            fail output_setup/func/SS: -0.023067 ns (at least 0), u_merge/eg_payload[221]$_SDFF_PP0_/QN to eg_payload[221]; 7 of 698 endpoints miss, by 0.06879 ns in all
            fail hold/func/SS: -0.009149 ns (at least 0), u_segmenter/c1_data[285]$_DFFE_PN_/QN to u_segmenter/wr_data[285]$_DFF_P_/D; 40 of 25040 endpoints miss, by 0.1329 ns in all
            fail hold/func/TT: -0.002272 ns (at least 0), u_segmenter/c1_crc_high[20]$_DFFE_PN_/QN to u_segmenter/wr_crc[20]$_DFF_P_/D; 8 of 25040 endpoints miss, by 0.009225 ns in all
            fail hold/func/FF: -0.007392 ns (at least 0), u_sched/u_context/last_bytes[7][5]$_DFFE_PP_/QN to u_sched/u_context/hq_bytes[5]$_SDFF_PP0_/D; 48 of 25040 endpoints miss, by 0.09558 ns in all
            (and the same hold items in shift mode)
    OPEN  electrical   7 of 13 items passed, 639 s
            fail slew/func/SS: 155 pins over; worst wire1665/A 0.9816 ns (at most 0.32), u_bank3/wr_crc[9] 0.6899 ns (at most 0.32)
            fail slew/func/TT: 112 pins over; worst wire1665/A 0.9816 ns (at most 0.32), u_bank3/wr_crc[9] 0.684 ns (at most 0.32)
            fail slew/func/FF: 112 pins over; worst wire1665/A 0.9863 ns (at most 0.32), wire1870/A 0.6826 ns (at most 0.32)
            (and the same in shift mode)
    OPEN  clocks       11 of 16 items passed, 1216 s
            fail port_skew/func/SS/clk: 0.063692 ns (at most 0.047059), u_merge/eg_payload[419]$_SDFF_PP0_/CLK at 0.8364, mean 0.7727; 157 of 931 port registers over
            fail slew/func/TT: 106.57 ps (at most 60), u_sched/u_context/rd_valid[2]$_SDFF_PP0_/CLK; 2 of 11054 pins over
            (port skew at TT 58.0 ps with 126 over and at FF 53.9 ps with 116 over, clock slew in shift mode)
    OPEN  ir           0 of 2 items passed, 1654 s
            fail drop/VSS: 4.2383 % (at most 2.5), 29.7 mV at u_bank2 (111.444, 72.904)
            fail drop/VDD: 4.2571 % (at most 2.5), 29.8 mV at u_bank0 (111.636, 228.42)
    PASS  routing      6 of 6 items passed, 1684 s
    PASS  lvs          7 of 7 items passed, 1131 s
    PASS  drc          3 of 3 items passed, 2952 s
            note: the deck ran on 292 of the die's 1457 windows; --seed draws others
    SIGNOFF OPEN seg_top (not signed off): 24 passed; open: size, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 53 minutes, beside the project's own checks, flat timing, the top's views and a CI run.
Every miss of this run lies under a pending row, so the verdict is OPEN rather than FAIL, for the first time at the top.
Against the tenth run, setup is half as deep (-88.7 ps against -176.9 ps, 356 endpoints against 671), outputs -23.1 ps against -50.1 ps, hold at FF -7.4 ps against -30.7 ps (48 endpoints against 413), and slew 155 pins against 267; port skew (63.7 ps against 62.5 ps) and clock slew (106.6 ps against 97.1 ps) are as before or slightly worse, since the ECO did not work on the clock.
The flow's own timing on the same layout, with the extraction read back (``flow/scripts/extract.tcl``), gave the same setup and hold figures to 0.1 ps.
The pending rows were then updated with this run's figures; whether any row is stale against them was not checked by a further run.
The DRC item covers the 292 windows that the tool drew; the other windows were not run.

Top, twelfth run
----------------

``signoff run signoff/seg_top.toml -j 10 --out build/signoff/seg_top_r12`` on the twelfth top run (``runs/seg_top_route.rst``: the tenth run's routed database through a timing ECO that changes nets of any size and splits long two-pin nets, and the route fix; these stage changes were not committed). The tool's own lines, shortened::

    OPEN  slack        29 of 36 items passed, 538 s
            fail setup/func/SS: -0.071909 ns (at least 0), u_sched/en_word[2]$_DFF_P_/QN to u_sched/u_credit/_20844_/ENA; 225 of 25040 endpoints miss, by 3.607 ns in all
            fail hold/func/FF: -0.019725 ns (at least 0), u_segmenter/_12552_/QN to u_segmenter/push_entry[6]$_DFF_P_/SI; 49 of 25040 endpoints miss, by 0.2337 ns in all
    OPEN  electrical   7 of 13 items passed, 536 s
            fail slew/func/SS: 107 pins over; worst wire1665/A 0.9653 ns (at most 0.32), wire2216/A 0.6668 ns (at most 0.32)
    FAIL  routing      5 of 7 items passed, 1712 s
            fail rules/Metal_Spacing/M2: 2 in .../routing/violations.txt: inst:u_bank1 and rsp_data[236] at 195.257 158.913 um, inst:u_bank3 and net1404 at 195.257 141.903 um
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and slew_eco_net_819228 at 190.433 141.480 um
    PASS  drc          3 of 3 items passed, 2663 s
    PASS  lvs          7 of 7 items passed, 907 s
    SIGNOFF FAIL seg_top (not signed off): 23 passed; failed: routing; open: size, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup improved on the eleventh run and slew misses fell from 155 to 107 pins, but hold at FF fell from -7.4 to -19.7 ps and the routing is not clean, so the eleventh run remains the best routed top and the one that the hand-off views come from.

Top, thirteenth run
-------------------

``signoff run signoff/seg_top.toml -j 10 --out build/signoff/seg_top_r13`` on the thirteenth top run (``runs/seg_top_route.rst``: the twelfth run's routed database through the final ECO stage at ``56c0e96``), with the eleventh run's pending rows. The tool's own lines, shortened::

    OPEN  size         1 of 2 items passed, 33 s
            fail cells: 49646 cells (at most 42000), buffers and ties aside; 28000 planned
    OPEN  electrical   7 of 13 items passed, 632 s
            fail slew/func/SS: 106 pins over; worst wire1665/A 0.9654 ns (at most 0.32), wire2216/A 0.6668 ns (at most 0.32)
            fail slew/func/TT: 91 pins over; worst wire1665/A 0.9654 ns (at most 0.32), wire2216/A 0.6649 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 636 s
            fail setup/func/SS: -0.061088 ns (at least 0), u_sched/en_word[2]$_DFF_P_/QN to u_sched/u_credit/_20844_/ENA; 218 of 25040 endpoints miss, by 3.543 ns in all
            fail hold/func/FF: -0.001253 ns (at least 0), u_sched/u_context/last_bytes[5][5]$_DFFE_PP_/QN to u_sched/u_context/hq_bytes[5]$_SDFF_PP0_/D; 2 of 25040 endpoints miss, by 0.001565 ns in all
    OPEN  clocks       14 of 16 items passed, 1330 s
            fail port_skew/func/TT/clk: 0.049193 ns (at most 0.047059), u_merge/eg_payload[419]$_SDFF_PP0_/CLK at 0.635, mean 0.5858; 41 of 931 port registers over
            fail port_skew/func/FF/clk: 0.049507 ns (at most 0.047059), u_merge/eg_payload[419]$_SDFF_PP0_/CLK at 0.5313, mean 0.4818; 48 of 931 port registers over
    OPEN  ir           0 of 2 items passed, 1477 s
            fail drop/VSS: 4.2383 % (at most 2.5), 29.7 mV at u_bank2 (111.444, 72.904)
            fail drop/VDD: 4.2571 % (at most 2.5), 29.8 mV at u_bank0 (111.636, 228.42)
    FAIL  routing      5 of 7 items passed, 2300 s
            fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_bank3 and net1404 at 195.257 141.975 um
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and slew_eco_net_819228 at 190.433 141.480 um
    PASS  rtl          7 of 7 items passed, 3009 s
    PASS  drc          3 of 3 items passed, 3345 s
    PASS  lvs          7 of 7 items passed, 1006 s
    SIGNOFF FAIL seg_top (not signed off): 23 passed; failed: routing; open: size, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The run took 56 minutes, beside flat timing and the project's own checks.
Port skew at SS and clock slew at TT pass for the first time at the top, and the outputs' setup passes; setup is -61.1 ps against -88.7 ps in the eleventh run, and hold at FF -1.3 ps on two endpoints against -7.4 ps on 48.
The miss in routing had no pending row when the run started, so the verdict is FAIL; the two markers are the ones that the final ECO stage itself reported, and ``signoff/pending`` now lists them (``seg_top:routing``).
The routing check run again on its own with that row (``signoff run signoff/seg_top.toml --only routing --out build/signoff/seg_top_r13_routing``, 12 minutes) reads ``OPEN  routing      5 of 7 items passed`` on the same two markers.
The flow's own figures on the same layout, with the extraction read back, gave the same setup (-61.1 ps); its hold figure, with both corners in one session, is led by the ``axi_rdata`` outputs at -7.8 ps, which pass here, where each corner is timed alone.
The DRC item covers the 292 windows that the tool drew; the other windows were not run.

Top, fourteenth run: the ir check tried again
---------------------------------------------

The ir check (a ``tool:`` row in ``signoff/pending``) was run again with signoff 1.6d on the fourteenth run's ECO-stage database, whose grid is the committed one, with a copy of ``signoff/seg_top.toml`` outside the repository that names ``eco.odb`` in place of ``final.odb`` (``--only ir``, 13.5 minutes)::

  FAIL  ir           0 of 2 items passed, 809 s
          fail drop/VSS: 4.2383 % (at most 2.5), 29.7 mV at u_bank2 (111.444, 72.904)
          fail drop/VDD: 4.2571 % (at most 2.5), 29.8 mV at u_bank0 (111.636, 228.42)
          note: static, with ideal supplies: VSS over its 57 pin shapes on M9; VDD over its 57 pin shapes on M9

The figures and places are those of the ninth to thirteenth runs, inside the banks, where the tool feeds each block at its pins' midpoints (design review R-21), so the row stays open.

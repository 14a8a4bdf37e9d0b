Flat timing across the hierarchy
================================

``make flat-timing`` reads every level's final netlist and extracted parasitics (the bank's for each of ``u_bank0`` to ``u_bank3``, the edit partition's for ``u_edit``), links the top with the partitions' own netlists in place of their views, and times each mode at SS for setup and at FF for hold, with propagated clocks (``flow/scripts/flat_timing.tcl``).
The run below is the first, on the partitions from the flow at ``459a1f9`` and the top's first routed pass (sixth run, RTL at ``e4976cb``, detailed routing bounded to two rounds with 35,311 markers left, no ECO; ``runs/seg_top_route.rst``).
Its figures hold only for that pass.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - func, SS, setup
     - -399.2
     - -151.4
     - 2,015
     - ``u_sched/u_credit/match_dest[3]`` to ``stored_count[1]``, inside the top
   * - func, FF, hold
     - -52.3
     - -14.0
     - 1,196
     - ``u_sched/u_context/remaining[0][36]`` to a scan input; then the register unit's engine to its command registers (``req_write`` to ``cmd_write``, -48.4 ps, ``axi_clk`` to ``clk``) and the ``eg_credit_valid`` input
   * - shift, SS, setup
     - +5,301.7
     - 0
     - 0
     - (the shift clock's period)
   * - shift, FF, hold
     - -42.3
     - -2.6
     - 136
     - the ``eg_credit_valid`` input; then ``u_edit/cl_rsp_data[23]`` into the scheduler (-33.0 ps) and ``u_edit``'s header into the merge (-32.9 ps), across the partition's edge

Sign-off's own run of the top (``runs/signoff.rst``), which times the partitions by their views, read the same worst setup path (-399.2 ps) and -52.3 ps of hold at FF.

Clock insertion delay and skew over the registers of each level, func mode (the script's own report; shift counts only the scan registers):

.. list-table::
   :header-rows: 1

   * - Clock, level
     - Registers
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - ``clk``, top
     - 10,644
     - 626.7 to 938.0
     - 311.2
     - 383.3 to 608.0
     - 224.7
   * - ``clk``, ``u_bank0``
     - 3,937
     - 635.4 to 737.7
     - 102.4
     - 409.6 to 468.0
     - 58.4
   * - ``clk``, ``u_bank1``
     - 3,937
     - 638.9 to 741.2
     - 102.4
     - 391.2 to 449.6
     - 58.4
   * - ``clk``, ``u_bank2``
     - 3,937
     - 718.7 to 821.1
     - 102.4
     - 481.0 to 539.4
     - 58.4
   * - ``clk``, ``u_bank3``
     - 3,937
     - 638.6 to 741.0
     - 102.4
     - 391.1 to 449.5
     - 58.4
   * - ``clk``, ``u_edit``
     - 1,061
     - 688.9 to 731.1
     - 42.2
     - 422.4 to 456.3
     - 33.9
   * - ``clk``, all levels
     - 27,453
     - 626.7 to 938.0
     - 311.2
     - 383.3 to 608.0
     - 224.7
   * - ``axi_clk``, top
     - 96
     - 689.1 to 718.3
     - 29.1
     - 410.7 to 463.2
     - 52.5

``u_bank2`` is clocked about 80 ps later than the other banks: the top's tree reached its clock pin at 494.9 ps against a target of 427.5 ps (the clock-tree stage's own report).
The top's own registers spread over 311 ps at SS, far more than any partition's.

Second run: the seventh top run
-------------------------------

``make flat-timing`` on the seventh top run (placed at a density of 0.45, detailed routing bounded to two rounds with 15,536 markers left, no ECO; ``runs/seg_top_route.rst``), with the same partitions from the flow at ``459a1f9``:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - func, SS, setup
     - -573.8
     - -57.7
     - 917
     - ``u_sched/u_expand/load_dest[6]`` to ``u_sched/u_credit/read_stored[2]``, the credit unit's 256-way read; the ten worst are all in the credit unit (its reads, then its write decode at about -250 ps)
   * - func, FF, hold
     - -125.7
     - -19.0
     - 741
     - ``u_sched/u_credit/loaded[112]`` to a scan input of ``credit[498]``, between the credit unit's own registers
   * - shift, SS, setup
     - +5,291.7
     - 0
     - 0
     - (the shift clock's period)
   * - shift, FF, hold
     - -71.0
     - -5.9
     - 216
     - ``u_segmenter/wr_data[273]`` to ``wr_data[322]``; then ``u_bank3``'s read data into the merge's egress registers (-57.8 ps), across the partition's edge

Sign-off's own run of the top (``runs/signoff.rst``) read the same worst setup path (-573.8 ps at SS) and -125.7 ps of hold at FF.

Clock insertion delay and skew, func mode:

.. list-table::
   :header-rows: 1

   * - Clock, level
     - Registers
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - ``clk``, top
     - 10,644
     - 655.9 to 928.5
     - 272.7
     - 405.6 to 616.7
     - 211.1
   * - ``clk``, ``u_bank0`` and ``u_bank2``
     - 3,937 each
     - 654.8 to 757.2, 654.4 to 756.7
     - 102.4
     - 418.7 to 477.1, 418.4 to 476.8
     - 58.4
   * - ``clk``, ``u_bank1`` and ``u_bank3``
     - 3,937 each
     - 673.4 to 775.7, 672.8 to 775.1
     - 102.4
     - 408.1 to 466.5, 407.8 to 466.2
     - 58.4
   * - ``clk``, ``u_edit``
     - 1,061
     - 681.1 to 723.3
     - 42.2
     - 441.0 to 475.0
     - 33.9
   * - ``clk``, all levels
     - 27,453
     - 654.4 to 928.5
     - 274.2
     - 405.6 to 616.7
     - 211.1
   * - ``axi_clk``, top
     - 96
     - 745.2 to 825.0
     - 79.7
     - 439.1 to 542.6
     - 103.5

The four banks now start within 19 ps of each other at SS (80 ps apart in the sixth run); ``u_bank1`` and ``u_bank3`` come 19 ps after the other two, as the clock-tree stage's own report gave (23 ps after their target).
The top's own registers still spread over 273 ps at SS.

Third run: the ninth top run
----------------------------

``make flat-timing`` on the ninth top run (RTL at ``bca4117``, detailed routing to 61 markers in six rounds, no ECO; ``runs/seg_top_route.rst``), with both partitions rebuilt by the flow at ``4cc1b05``:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - func, SS, setup
     - -198.5
     - -30.9
     - 756
     - ``u_sched/u_credit/match_dest[3]`` to ``match_counts[40]``; the four worst are all from ``match_dest[3]`` into the credit unit's group counts
   * - func, FF, hold
     - -88.1
     - -19.5
     - 1,441
     - ``u_merge/eg_payload[328]`` to the scan input of ``eg_payload[323]``; then the credit unit (``buffer_member[12]`` to ``loaded[236]``, -73.6 ps) and ``u_bank1``'s read data into the merge's egress registers (-68.3 ps), across the partition's edge
   * - shift, SS, setup
     - +5,268.6
     - 0
     - 0
     - (the shift clock's period)
   * - shift, FF, hold
     - -88.1
     - -5.9
     - 359
     - as in func mode

Sign-off's own run of the same layout (``runs/signoff.rst``) read the same worst setup path (-198.5 ps at SS) and -88.2 ps of hold at FF.

Clock insertion delay and skew, func mode:

.. list-table::
   :header-rows: 1

   * - Clock, level
     - Registers
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - ``clk``, top
     - 10,959
     - 662.1 to 979.5
     - 317.4
     - 412.4 to 639.0
     - 226.6
   * - ``clk``, ``u_bank0``, ``u_bank1``
     - 3,937 each
     - 644.1 to 746.5, 693.2 to 795.6
     - 102.4
     - 415.5 to 473.9, 422.3 to 480.7
     - 58.4
   * - ``clk``, ``u_bank2``, ``u_bank3``
     - 3,937 each
     - 707.5 to 809.9, 692.5 to 794.8
     - 102.4
     - 447.3 to 505.7, 421.7 to 480.1
     - 58.4
   * - ``clk``, ``u_edit``
     - 1,061
     - 675.3 to 717.5
     - 42.2
     - 422.3 to 456.2
     - 33.9
   * - ``clk``, all levels
     - 27,768
     - 644.1 to 979.5
     - 335.4
     - 412.4 to 639.0
     - 226.6
   * - ``axi_clk``, top
     - 96
     - 743.6 to 748.9
     - 5.3
     - 439.1 to 476.4
     - 37.3

The banks now start 63 ps apart at SS (``u_bank0`` earliest, ``u_bank2`` latest), against 19 ps in the seventh run, and the top's own registers spread over 317 ps, more than before: the clock-tree stage balanced the partitions' pins and the port registers on its placement estimate, and routing and 7,000 hold buffers moved them.
``axi_clk``'s registers now lie within 5.3 ps of each other (79.7 ps in the seventh run).

Fourth run: the tenth top run
-----------------------------

``make flat-timing`` on the tenth top run (RTL at ``bca4117``, flow at ``47dea0b``, the committed flow from the clock tree to the ECO stage, no routing marker left; ``runs/seg_top_route.rst``), with the partitions' signed-off layouts:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - func, SS, setup
     - -176.9
     - -24.9
     - 709
     - ``u_sched/u_credit/match_dest[2]`` to ``match_counts[57]``: launched at 818.5 ps, captured at 685.0 ps, through a 159.7 ps HB4xp67 hold buffer and BUFx2 drivers at 184 ps of slew
   * - func, FF, hold
     - -30.7
     - -3.3
     - 439
     - ``u_merge/eg_payload[352]`` to the scan input of ``u_sched/u_credit/loaded[234]``, then ``u_sched/u_context/dest[8][1]`` to the same unit (-28.6 ps)
   * - shift, SS, setup
     - +5,245.8
     - 0
     - 0
     - (the shift clock's period)
   * - shift, FF, hold
     - -30.7
     - -0.2
     - 44
     - as in func mode

Sign-off's own run of the same layout (``runs/signoff.rst``) read the same worst setup path (-176.9 ps at SS) and -30.7 ps of hold at FF.
The top's own registers lie between 648.9 and 935.1 ps at SS (286.2 ps; 317.4 ps in the ninth run) and 401.3 to 613.4 ps at FF; the banks' registers start at 667.0 to 685.1 ps at SS, 18 ps apart (63 ps in the ninth run), since the clock-tree stage's macro pass now measures the partitions' clock pins after updating its timing (``114d20f``); ``u_edit`` spans 714.5 to 756.7 ps.
Against the third ECO trial on the ninth run (-130.7 ps, -38.6 ps), setup is worse and hold better: the tenth run's tree came out of the same stage with its own hold buffers, and the credit unit's capture registers, behind their clock gates, come 133 ps before the launching register.

Fifth run: the eleventh top run
-------------------------------

``make flat-timing`` on the eleventh top run (the tenth run's routed database through the timing ECO and the route fix, ``runs/seg_top_route.rst``), with the same partitions.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - func, SS, setup
     - -88.7
     - -5.8
     - 321
     - ``u_sched/en_word[2]`` to the enable of the credit unit's clock gate ``u_sched/u_credit/_20844_``, launched at 966.9 ps; then ``u_sched/u_expand/cand_enabled`` to the gate ``u_sched/_7819_`` (-74.6 ps)
   * - func, FF, hold
     - -7.4
     - -0.1
     - 70
     - ``u_sched/u_context/last_bytes[7][5]`` to ``hq_bytes[5]``; then ``u_bank3/rsp_data[180]`` (inside the bank) to ``u_merge/eg_payload[180]`` (-6.6 ps)
   * - shift, SS, setup
     - +5,244.5
     - 0
     - 0
     - (the shift clock's period)
   * - shift, FF, hold
     - -6.6
     - -0.1
     - 26
     - as in func mode

Sign-off's own run of the same layout (``runs/signoff.rst``) read the same worst setup path (-88.7 ps at SS) and -7.4 ps of hold at FF.
The top's own registers lie between 648.5 and 936.9 ps at SS (288.3 ps) and 400.8 to 614.9 ps at FF, within 3 ps of the tenth run's spread at SS.

Sixth run: the thirteenth top run
---------------------------------

``make flat-timing`` on the thirteenth top run (the twelfth run's routed database through the final ECO stage, ``runs/seg_top_route.rst``), with the same partitions.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Worst path
   * - func, SS, setup
     - -61.1
     - -2.8
     - 193
     - ``u_sched/en_word[2]`` to the enable of the credit unit's clock gate ``u_sched/u_credit/_20844_``; then ``u_sched/u_credit/return_dest[0]`` to ``u_sched/u_context/credit[6][5]`` (-60.6 ps)
   * - func, FF, hold
     - -3.6
     - -0.03
     - 16
     - ``u_edit/cl_rsp_data[42]`` (inside the edit partition) to ``u_sched/u_expand/response_data[42]``, and its neighbours on the same bus
   * - shift, SS, setup
     - +5,238.4
     - 0
     - 0
     - (the shift clock's period)
   * - shift, FF, hold
     - -3.6
     - -0.03
     - 14
     - as in func mode

Sign-off's own run of the same layout (``runs/signoff.rst``) read the same worst setup path (-61.1 ps at SS), and -1.3 ps of hold at FF on two endpoints inside the top (``u_sched/u_context/hq_bytes[5]``); its timing reads the edit partition through its Liberty view and does not list the copy-list response paths among its hold misses; this run did not compare the two figures path by path.
The top's own registers lie between 647.4 and 940.1 ps at SS (292.7 ps) and 400.1 to 618.0 ps at FF; the final ECO's stronger buffers moved the late groups, not the ends of the spread.

Seventh run: the sixteenth top run
----------------------------------

``make flat-timing`` on the sixteenth top run (RTL at ``f0a6610``, routed through its final ECO, ``runs/seg_top_route.rst``), with both partitions from their rebuild for that run.
This is the first run of the script that also times hold at SS, and it fails at both corners::

  flat func   SS setup WNS    -77.0 ps TNS     -740.4 ps failing endpoints 75
  flat func   SS hold  WNS     -5.6 ps TNS      -23.6 ps failing endpoints 8
  flat func   FF hold  WNS    -12.1 ps TNS     -177.3 ps failing endpoints 47
  flat shift  SS setup WNS   5082.5 ps TNS        0.0 ps failing endpoints 0
  flat shift  SS hold  WNS     -5.6 ps TNS      -23.6 ps failing endpoints 8
  flat shift  FF hold  WNS     -8.0 ps TNS       -8.1 ps failing endpoints 2
  flat-timing: FAIL

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Worst path
   * - func, SS, setup
     - ``u_segmenter/wr_data[149]`` to ``u_bank3/write_payload[149]`` inside the bank (-77.0 ps), the write data across the channels' crossing
   * - func and shift, SS, hold
     - ``u_bank1/rsp_data[37]`` inside the bank to ``u_merge/eg_payload[37]`` (-5.6 ps)
   * - func, FF, hold
     - ``u_segmenter/wr_data[326]`` to ``u_bank2/write_payload[326]`` inside the bank (-12.1 ps)
   * - shift, FF, hold
     - ``u_sched/u_context/wait_on[10][5]`` to ``u_sched/u_context/credit[5][5]`` (-8.0 ps)

The flow's own final extraction, which times the partitions through their views, reads -35.4 ps setup and -8.0 ps hold on the same layout; the paths that fail only here cross into a bank, whose registers flat timing sees at their own clock latency.
The top's own registers lie between 624.1 and 906.7 ps at SS (282.5 ps) and 393.5 to 586.6 ps at FF; the banks' registers lie between 650.2 and 800.2 ps at SS.
Sign-off's run of this layout had not ended when this was written, so the two have not been compared.

Runs
====

Each row is one flow run that decided something, with the record that describes it.
Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs, 30 ps of setup uncertainty and ideal clocks, after placement and repair.
Rows that reached a clock tree give hold at the fast corner with propagated clocks; routed rows give the flow's own figures on extracted parasitics, and sign-off's where the row says so.
Overflow is global routing's count of overflowed edges, and DRC the detailed router's markers.
Area is the core (die for the top) of the floorplan the run used.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um)
   * - ``seg_bank_place.rst``, first run
     - seg_bank, depth 2
     - ``8b0297a``
     - detailed placement
     - +48.6
     - 0
     - not run
     - not run
     - not run
     - core 119.7 x 134.5
   * - ``seg_bank_place.rst``
     - seg_bank, depth 3
     - ``34f5387``
     - detailed placement, scan stitched
     - +83.3
     - 0
     - not run
     - not run
     - not run
     - core 119.7 x 139.9
   * - ``seg_edit_place.rst``
     - seg_edit
     - ``34f5387``
     - detailed placement, scan stitched
     - +75.7
     - 0
     - not run
     - not run
     - not run
     - core 45.5 x 153.4
   * - ``seg_top_place.rst``, first run
     - seg_top
     - working tree after ``25534aa``, with the scheduler partly pipelined and not yet committed
     - detailed placement, scan stitched
     - -1,168.6
     - -806
     - not run
     - not run
     - not run
     - die 357.8 x 298.1
   * - ``seg_top_place.rst``, second run
     - seg_top
     - ``015bf3f``
     - detailed placement
     - -659.0
     - -122
     - not run
     - not run
     - not run
     - die 357.8 x 298.1

   * - ``seg_top_place.rst``, trial on the earlier partition outlines
     - seg_top
     - ``eeed4f4``
     - detailed placement
     - -39.9
     - -0.05
     - not run
     - not run
     - not run
     - die 378.2 x 297.0
   * - ``seg_top_place.rst``, third run
     - seg_top
     - ``eeed4f4``
     - detailed placement, scan stitched
     - -89.6
     - -2.3
     - not run
     - not run
     - not run
     - die 418.1 x 301.3
   * - ``seg_top_place.rst``, third run with 4,000 repair moves
     - seg_top
     - ``eeed4f4``
     - detailed placement
     - -15.4
     - -0.10
     - not run
     - not run
     - not run
     - die 418.1 x 301.3
   * - ``partitions_route.rst``, edit partition
     - seg_edit
     - ``eeed4f4``
     - routed, ECO, GDS, whole sign-off run
     - +82.3 (sign-off)
     - 0
     - +4.3 ps (sign-off)
     - 0
     - 4 (one short at the register file)
     - core 53.5 x 133.9
   * - ``partitions_route.rst``, bank partition
     - seg_bank
     - ``eeed4f4``
     - global routing; detailed routing started
     - -1.9 (global route)
     - 0.002
     - -51.4 ps (global route)
     - 73
     - not finished
     - core 139.6 x 141.5
   * - ``partitions_route.rst``, bank, second pass
     - seg_bank
     - ``eeed4f4``
     - routed, ECO, GDS, whole sign-off run
     - +29.7 (sign-off)
     - 0
     - -11.5 ps at SS on 2 scan inputs (sign-off)
     - 0
     - 0
     - core 139.6 x 141.5
   * - ``signoff.rst``, edit partition, recorded
     - seg_edit
     - ``eeed4f4``
     - routed, ECO, GDS, SIGNOFF PASS
     - +62.6 (sign-off)
     - 0
     - +6.4 ps (sign-off)
     - 0
     - 0
     - core 53.5 x 133.9
   * - ``seg_top_route.rst``
     - seg_top
     - ``eeed4f4``
     - clock tree, global routing stopped after ten rounds
     - -91.4 (after the tree)
     - -5.8
     - -2.8 ps (after the tree)
     - 15,189
     - not run
     - die 418.1 x 301.3
   * - ``signoff.rst``, bank partition, recorded
     - seg_bank
     - ``eeed4f4``
     - ECO rerun with the scan-input hold margin, GDS, SIGNOFF PASS
     - +30.8 (sign-off)
     - 0
     - +2.6 ps (sign-off)
     - 0
     - 0
     - core 139.6 x 141.5
   * - ``seg_top_route.rst``, fourth run
     - seg_top
     - ``eeed4f4``
     - clock tree, global routing stopped after ten rounds
     - -228.2 (after the tree)
     - -40.7
     - +1.6 ps (after the tree)
     - 13,036
     - not run
     - die 448.8 x 301.3
   * - ``seg_top_route.rst``, fifth run
     - seg_top
     - ``4720428``
     - clock tree, global routing ten rounds; stopped in its repair, detailed routing not run
     - -445.4 (after the tree)
     - -2.0
     - +2.2 ps (after the tree)
     - 2,397
     - not run
     - die 464.5 x 301.3
   * - ``seg_top_route.rst``, sixth run (first pass)
     - seg_top
     - ``e4976cb``
     - clock tree, global routing, detailed routing bounded to two rounds, no ECO, GDS, whole sign-off run (flow ``5552d27`` to ``8f9982e``)
     - -399.2 (sign-off, SS)
     - -112.1 (sign-off, SS)
     - -52.3 ps (sign-off, FF)
     - 1,341
     - 35,311
     - die 464.5 x 301.3
   * - ``seg_top_route.rst``, seventh run
     - seg_top
     - ``e4976cb``
     - placed at a density of 0.45, clock tree, global routing, detailed routing bounded to two rounds, no ECO, GDS, whole sign-off run (flow ``81cacd7`` to ``f1e6125``)
     - -573.8 (sign-off, SS)
     - -20.1 (sign-off, SS)
     - -125.7 ps (sign-off, FF)
     - 1,623
     - 15,536
     - die 464.5 x 301.3
   * - ``seg_top_route.rst``, eighth run
     - seg_top
     - ``8a873eb``
     - port registers balanced at the tree, global routing, detailed routing bounded to four rounds, ECO stopped and skipped, GDS; no sign-off run (flow ``7dc35be`` to the ECO change after ``8552da5``)
     - -329.9 (routed parasitics read back, SS)
     - -56.9
     - -17.9 ps after the tree (flow, FF)
     - 1,020
     - 1,899
     - die 465.0 x 301.3
   * - ``seg_top_route.rst``, ninth run
     - seg_top
     - ``bca4117``
     - placed -27.7 ps, clock tree, global routing, detailed routing to 61 markers in six rounds, no ECO, GDS, whole sign-off run (flow ``4cc1b05``)
     - -198.5 (sign-off, SS)
     - -25.1 (sign-off, SS)
     - -88.2 ps (sign-off, FF)
     - 1,055
     - 61
     - die 465.6 x 301.3
   * - ``seg_top_route.rst``, ECO trial 2 on the ninth run
     - seg_top
     - ``bca4117``
     - the ninth run's routed database through the ECO stage at ``f82be67`` (every net routed again, ten rounds), whole sign-off run (OPEN); not kept
     - -1,139 (sign-off, SS)
     - -470.5 (sign-off, SS)
     - -580 ps (sign-off, SS), -502.6 ps (FF)
     - not counted
     - 887
     - die 465.6 x 301.3
   * - ``seg_top_route.rst``, ECO trial 3 on the ninth run
     - seg_top
     - ``bca4117``
     - the ninth run's routed database through the ECO stage at ``8da5fbc`` (every net routed again, ten rounds), flat timing; sign-off in the next row
     - -130.7 (flat timing, SS)
     - -29.7 (flat timing, SS)
     - -38.6 ps (flat timing, FF)
     - not counted
     - 12
     - die 465.6 x 301.3
   * - ``signoff.rst``, ECO trial 3 signed off
     - seg_top
     - ``bca4117``
     - the same layout, whole sign-off run: not signed off (size, slack, electrical, clocks, LVS, routing, ir open)
     - -119.7 (sign-off, SS)
     - -25.5 (sign-off, SS)
     - -34.2 ps (sign-off, FF)
     - not counted
     - 12
     - die 465.6 x 301.3
   * - ``seg_top_route.rst``, tenth run
     - seg_top
     - ``bca4117``
     - the committed flow from the clock tree to GDS (``47dea0b``), detailed routing six rounds, ECO ten rounds; flow's own extraction
     - -94.5 (flow, SS)
     - -10.4 (flow, SS)
     - -3.2 ps (flow, FF)
     - 1,048
     - 0
     - die 465.6 x 301.3
   * - ``signoff.rst``, tenth run signed off
     - seg_top
     - ``bca4117``
     - the same layout, whole sign-off run: not signed off (size, slack, electrical, clocks, ir open); routing, DRC and LVS clean
     - -176.9 (sign-off, SS)
     - -24.5 (sign-off, SS)
     - -30.7 ps (sign-off, FF)
     - 1,048
     - 0
     - die 465.6 x 301.3
   * - ``seg_top_route.rst``, eleventh run
     - seg_top
     - ``bca4117``
     - the timing ECO (``800b1b1``) and the route fix (``303ed8f``) on the tenth run's routed database, GDS; extraction read back, which gave sign-off's figures on the tenth run
     - -88.7 (flow, SS)
     - -5.7 (flow)
     - -9.1 ps (flow)
     - not run
     - 0
     - die 465.6 x 301.3
   * - ``signoff.rst``, eleventh run signed off
     - seg_top
     - ``bca4117``
     - the same layout, whole sign-off run: SIGNOFF OPEN, not signed off (size, ir, slack, clocks, electrical, record open); routing, DRC and LVS clean
     - -88.7 (sign-off, SS)
     - -6.2 (sign-off, SS)
     - -7.4 ps (sign-off, FF)
     - not run
     - 0
     - die 465.6 x 301.3
   * - ``seg_top_route.rst``, twelfth run (its stages committed with the thirteenth)
     - seg_top
     - ``bca4117``
     - the timing ECO on every net with long two-pin nets split, and the route fix, on the tenth run's routed database; 3 routing markers left
     - -71.9 (sign-off, SS)
     - -3.6 (sign-off, SS)
     - -19.7 ps (sign-off, FF)
     - not run
     - 3
     - die 465.6 x 301.3
   * - ``seg_top_route.rst``, thirteenth run, first and second passes (not kept)
     - seg_top
     - ``bca4117``
     - the final ECO stage on the twelfth run's routed database, before its clock step buffered early port registers; 3 and 2 routing markers left
     - -69.3, -60.5 (flow)
     - -2.9, -2.1 (flow)
     - -5.4 ps, -2.1 ps (flow, both corners, outputs aside)
     - not run
     - 3, 2
     - die 465.6 x 301.3
   * - ``seg_top_route.rst``, thirteenth run (``signoff.rst``)
     - seg_top
     - ``bca4117``
     - the final ECO stage as committed on the twelfth run's routed database, GDS, whole sign-off run: SIGNOFF FAIL on 2 routing markers without a pending row (OPEN for routing once listed), size, ir, slack, clocks, electrical, record open; DRC and LVS clean
     - -61.1 (sign-off, SS)
     - -3.5 (sign-off, SS)
     - -1.3 ps (sign-off, FF)
     - not run
     - 2
     - die 465.6 x 301.3
   * - ``seg_top_route.rst``, fourteenth run, every level rebuilt by ``make``
     - seg_top
     - ``bca4117``
     - the committed flow from synthesis through the timing ECO and the route fix (flow at ``5fcfa19``); final ECO not yet run; both partitions SIGNOFF PASS again
     - -65.6 (flow, route fix's extraction)
     - -2.8 (flow)
     - -21.1 ps (flow, both corners)
     - 1,045
     - 1
     - die 465.6 x 301.3
   * - ``seg_top_cts.rst``, regional clock trees (trial)
     - seg_top
     - ``bca4117``
     - clock tree and global route of a trial stage on the tenth run's stitched database, second version
     - -114.0 (flow, global route)
     - -3.1 (flow)
     - -46.1 ps (flow)
     - 1,021
     - not run
     - die 465.6 x 301.3
   * - ``signoff.rst``, both partitions rebuilt, recorded
     - seg_edit
     - ``eeed4f4``
     - routed, ECO, GDS, SIGNOFF PASS (flow at ``459a1f9``)
     - +64.2 (sign-off)
     - 0
     - +6.7 ps (sign-off)
     - 0
     - 0
     - core 53.5 x 133.9
   * - ``signoff.rst``, both partitions rebuilt, recorded
     - seg_bank
     - ``eeed4f4``
     - routed, ECO, GDS, SIGNOFF PASS (flow at ``459a1f9``, BUFx12f read-port drivers)
     - +37.2 (sign-off)
     - 0
     - +4.9 ps (sign-off)
     - 0
     - 0
     - core 139.6 x 141.5
   * - ``seg_top_route.rst``, fifteenth run, the mended RTL
     - seg_top
     - ``f0a6610``
     - route fix (flow at ``bf27e01``, 5 rounds), final ECO's first session; databases lost with the machine
     - -131.5 (flow, the route fix's final extraction read back); -128.5 after the ECO stage; +5.6 placed
     - -4.5 (the route fix's final extraction)
     - -23.9 ps (flow, the route fix's final extraction)
     - 1,037
     - 8
     - die 465.6 x 301.3
   * - ``signoff.rst``, both partitions rebuilt for the fifteenth top run
     - seg_bank and seg_edit
     - ``bca4117`` (unchanged at ``f0a6610``)
     - routed, ECO, GDS, SIGNOFF PASS
     - +37.2 and +64.2 (sign-off)
     - 0
     - +4.9 and +6.7 ps (sign-off)
     - 0
     - 0
     - cores 139.6 x 141.5 and 53.5 x 133.9
   * - ``seg_top_route.rst``, sixteenth run, the fifteenth built again
     - seg_top
     - ``f0a6610``
     - final ECO and GDS (flow at ``701d6c0``); sign-off not ended
     - -35.4 (flow, final extraction); -77.0 flat timing; -122.5 after the ECO stage; +5.6 placed
     - -0.61 (flow, final extraction)
     - -8.0 ps (flow, final extraction); -12.1 ps at FF in flat timing
     - 1,005
     - 3
     - die 465.6 x 301.3
   * - ``signoff.rst``, both partitions rebuilt for the sixteenth top run
     - seg_bank and seg_edit
     - ``bca4117`` (unchanged at ``f0a6610``)
     - routed, ECO, GDS, SIGNOFF PASS
     - +37.2 and +64.2 (sign-off)
     - 0
     - +4.9 and +6.7 ps (sign-off)
     - 0
     - 0
     - cores 139.6 x 141.5 and 53.5 x 133.9

Other records: ``signoff.rst`` (the whole sign-off runs), ``scan.rst`` (chains stitched by location and the shift simulation at every level).
The two Murphi models and the testbench are described in the specification's section on protocol models and in the review table.

Runs
====

Each row is one flow run that decided something, with the record that describes it.
Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs, 30 ps of setup uncertainty and ideal clocks, after placement and repair.
No run has reached a clock tree or routing yet, so hold, routing overflow and DRC counts do not exist and are marked "not run".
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

Other records: ``scan.rst`` (chains stitched by location and the shift simulation at every level).
The two Murphi models and the testbench are described in the specification's section on protocol models and in the review table.

Sign-off runs
=============

Whole runs of the sign-off command (``signoff run signoff/LEVEL.toml -j 4``), both modes, on the routed database after the ECO stage.
Only the edit partition has reached one in this pass; the bank and the top are not routed yet.

Edit partition
--------------

Run on the routed edit partition at commit ``eeed4f4`` with the ECO stage of ``ff655ee``, before the testbench's assertions were held off for the power-up reset (``b828e98``).
Seventeen checks failed only because their pending rows were stale (nothing failed under them), and those rows have been narrowed to the bank and the top since.
The open items, in the tool's own lines::

  OPEN  lvs          6 of 7 items passed
        fail shorts: 1 shorts: VDD to VSS to rf_write_data[6]
  OPEN  electrical   11 of 13 items passed
        fail slew/func/FF: 16 pins over; worst _2796_/A 0.3298 ns (at most 0.32)
  OPEN  routing      4 of 6 items passed
        fail shorts: 2 shorts: VDD to rf_write_data[6] on V4 at 17.724 20.748 um, VSS to rf_write_data[6] on V4 at 17.724 31.836 um
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 0.72543 % (at most 0.5), 5.08 mV at clkbuf_3_1_0_clk (20.412, 18.63)
        fail drop/VSS: 0.84043 % (at most 0.5), 5.88 mV at macro_clkbuf_3 (20.25, 49.14)
  OPEN  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed1, seed2, seed3: %Error: seg_merge.sv:117: Assertion failed

The gate-level runs failed at time 0, when netlist registers start at random and the synchronized reset is not yet asserted; the merge's assertions then fired.
With the testbench holding the design's assertions off for the first ten cycles of the power-up reset, ``signoff run signoff/seg_edit.toml --only gatesim`` passes all 24 items.
The routing and LVS short is at the register file's pins, where the kit's view draws its M4 supply stripes 24 nm from the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, hold slack
     - +82.3 ps, +4.3 ps
   * - Power (typical, sustained workload)
     - 24.83 mW
   * - Die, core
     - 7,568.8 um2, 7,159.4 um2
   * - Cells at synthesis
     - 3,437
   * - Wire length
     - 58,414 um
   * - Timed endpoints
     - 5,624

Passed: lock, size, design, coverage, bench, mutants, and (their only failures being stale pending rows) antenna, grid, placement, structure, crossings, equiv, parasitics, corners, slack, exceptions, clocks, constrained, sdc, rtl, power, macros and drc.
Not applicable: frozen, rebuilt, levels, goals, faults.
``runs/signoff.csv`` has no row yet, since no level passes.

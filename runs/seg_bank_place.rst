Bank partition placement
========================

The bank partition (``seg_bank``) was taken from synthesis through global and detailed placement with timing repair by ``make -f flow/flow.mk seg_bank-place``.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on every cell and net, 10% on the SRAMs, 30 ps of setup uncertainty and ideal clocks.

.. image:: seg_bank_place.png
   :width: 50%

The four payload SRAMs stand in mirrored pairs (MY, R0) along the north edge, with the cell-information SRAM (R0) east of them.
Each pair's pins face a 12 um channel, which has no rows, and the logic band below the row holds every cell.

Results
-------

=============================  ==========================
Item                           Value
=============================  ==========================
Cells at first synthesis       12,028 (estimate 19,000), 3,360 flip-flops, 3 clock gates
Cells at the last synthesis    13,932, 3,932 flip-flops, 5 clock gates
Die                            121.878 x 142.020 um
Core                           119.718 x 139.860 um
Utilization, floorplan         53.0% (2,553.0 um2 of cells, 6,320.2 um2 of SRAM)
Utilization, placed            53.8%, 15,541 cells, no SLVT
Setup WNS, TNS                 +83.3 ps, 0 ps
Scan flops                     3,932 of 3,932
=============================  ==========================

The worst paths are the output ports, which get 30% of the period under the partition budget.
The worst path between registers is the read-data check (``data_payload`` to ``check_error``) at +142.9 ps::

  Startpoint: rsp_last$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: rsp_last (output port clocked by clk)
                              83.3   slack (MET)

  Endpoint                               Delay   Delay   Slack
  rsp_data[454] (output)                252.35  165.96   86.39 (MET)
  rsp_data[449] (output)                252.35  164.40   87.95 (MET)
  rsp_data[468] (output)                252.35  159.17   93.18 (MET)
  read_valid$_SDFF_PP0_/D               882.76  772.29  110.47 (MET)

Faults met on the way
---------------------

The first pin placement stopped with ``PPL-0110`` (562 write pins, 504 slots).
The pins keep to the logic band under the SRAM row, which is 48.5 um tall, so they are placed one M4 track apart.

Detailed placement then failed with ``DPL-0036`` on three buffers.
The placer had put them at the far end of SRAM pins, in the row-free pin channels, 84 um from the nearest row.
Hard blockages now cover the channels, and the legalizer may move a cell up to 400 rows.

A partial blockage (40% density) at each channel mouth made ``check_placement`` fail (``DPL-0004``, 70 taps not in rows), because the legalizer treats such a blockage as hard.
The mouths now have soft blockages.

The floorplan check found 4,630 supply pins of repair buffers unconnected, because ``global_connect`` had run only at the power grid.
Global and detailed placement now connect supplies again before they write the database.

Not checked here: hold (no clock tree yet), routing congestion, and the SRAM models, which are typical only, so SRAM paths are estimates.

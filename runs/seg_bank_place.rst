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
Die                            121.878 x 136.620 um
Core                           119.718 x 134.460 um
Utilization, floorplan         53.0% (2,214.7 um2 of cells, 6,320.2 um2 of SRAM)
Utilization, placed            54.0%, 13,812 cells, no SLVT
Setup WNS, TNS                 +48.6 ps, 0 ps
Scan flops                     3,360 of 3,360
=============================  ==========================

The worst paths are the port paths, which get 30% of the period under the partition budget::

  Startpoint: wr_valid (input port clocked by clk)
  Endpoint: write_valid$_SDFFE_PP0N_ (rising edge-triggered flip-flop clocked by clk)
                        658.8  658.8 ^ input external delay
       1    8.4   56.7   39.9  702.1 ^ input571/Y (BUFx2_ASAP7_75t_L)
       1   18.9   81.9   60.1  762.2 ^ place3376/Y (BUFx3_ASAP7_75t_L)
       1    0.6   15.3   71.9  834.0 ^ _18443_/Y (OA21x2_ASAP7_75t_L)
                               48.6   slack (MET)

  Endpoint                               Delay   Delay   Slack
  write_valid$_SDFFE_PP0N_/D             882.67  834.06   48.61 (MET)
  rst$_DFF_P_/D                          860.79  806.80   53.99 (MET)
  rsp_last (output)                      252.35  178.64   73.71 (MET)
  write_addr[7]$_DFFE_PN_/D              869.69  779.45   90.24 (MET)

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

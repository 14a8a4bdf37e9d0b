Edit partition placement
========================

The edit partition (``seg_edit``) was taken from synthesis through global and detailed placement with timing repair by ``make -f flow/flow.mk seg_edit-place``.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on every cell and net, 10% on the SRAMs, 30 ps of setup uncertainty and ideal clocks.

.. image:: seg_edit_place.png
   :height: 400px

The templates (256x128) stand over the sequence-number register file in the west column, both MY, and copy lists A and B stand in the east column, R0.
The pins of both columns face a 12 um channel without rows, and the logic sits in the band below, with every partition pin on the south edge.

Results
-------

=============================  ==========================
Item                           Value
=============================  ==========================
Cells at first synthesis       3,437 (estimate 20,000), 1,057 flip-flops, no clock gate
Die                            47.628 x 155.520 um
Core                           45.468 x 153.360 um
Utilization, floorplan         53.1% (612.4 um2 of cells, 3,089.9 um2 of SRAM)
Utilization, placed            53.7%, 3,903 cells, no SLVT
Setup WNS, TNS                 +75.7 ps, 0 ps
Scan flops                     1,057 of 1,057
=============================  ==========================

The worst paths are output ports, which get 30% of the period under the partition budget::

  Endpoint                     Slack
  cfg_ready (output)           75.7 (MET)
  cfg_rdata[10] (output)       89.3 (MET)
  cfg_rdata[9] (output)        92.2 (MET)
  cl_rsp_data[2] (output)     103.0 (MET)

Outline
-------

The first outline was sized about 1.75 times taller than wide, with at least 20 um of logic east of the SRAM columns.
With 612 um2 of cells that minimum bound, and the partition came out at 40% utilization (65.4 x 142.0 um core).
The outline is now exactly as wide as the two columns and their channel, and its height follows from the area at 53%, which leaves a 31 um logic band under the west column.
That also narrows the top's east column from the plan's 82 um to 48 um.

Not checked here: hold (no clock tree yet), routing congestion, and the SRAM models, which are typical only, so SRAM paths are estimates.

Partitions from placement to GDS
================================

The first runs of the clock-tree, routing and ECO stages on ``seg_edit`` and ``seg_bank`` (``make -f flow/flow.mk seg_edit-gds``, and the same for the bank).
Each stage loads the slow and the fast corner together, so hold is repaired at FF and setup at SS.
Timing figures here are the flow's own, from OpenROAD with placement, global-route or extracted parasitics; sign-off's are in ``runs/signoff.rst``.

Clock tree
----------

The tree builder gave the SRAMs a tree of their own, about 100 ps later than the registers in the edit partition, and 542 hold endpoints followed, most of them SRAM inputs (-145 ps).
The stage now takes every macro clock pin off the net before the tree is built, and then gives each pin a BUFx8 beside it, hung on the tree buffer whose latency comes nearest the registers' mean (less the partition's own insertion delay, for a partition at the top).
Clock gates whose registers come more than 15 ps after the free tree's are moved up the tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers' mean latency (SS)
     - Register skew (SS)
     - SRAM clock pins (SS)
     - Hold buffers at the tree
   * - seg_edit
     - 168.8 ps
     - see ``build/seg_edit/cts_skew.rpt``
     - 170 to 205 ps
     - 606
   * - seg_bank
     - 287.8 ps
     - 231 to 294 ps (trial run)
     - 234 to 244 ps
     - 2,649

The bank's hold buffers are mostly on scan paths between registers about 60 ps apart on the tree, and on its 1,150 port inputs.

Global routing
--------------

The edit partition's two SRAM columns first faced a 12 um channel that carries about 700 pin nets to the logic below.
Global routing overflowed 169 edges at its mouth and over the template SRAM.
With a 20 um channel (and the outline 55.6 x 136.1 um, still 52.0%) it routes with no overflow.

The bank, at 53% (119.7 x 139.3 um), could not route.
Its logic band was 36 to 55 um tall and took about 560 port pins on each side, and each pair of SRAMs sent about 530 nets through a 12 um channel.
Placed trials (global routing only, 30 rounds) settled the outline:

.. list-table::
   :header-rows: 1

   * - Trial
     - Pair and info channels
     - Band
     - Utilization
     - Overflow
   * - first
     - 20 and 12 um
     - 36 um
     - 53.2%
     - 6,920 edges, 5,020 of them at the west pins
   * - v3, 10% of tracks kept back
     - 20 and 12 um
     - 44.5 um
     - 49.7%
     - 66, at both pin edges beside the corner SRAMs
   * - committed
     - 20 and 12 um
     - 57.5 um, pins 8 um clear of the SRAM row
     - 45.2%
     - 58 (15 rounds), beside the corner SRAMs

The bank also moved the write port's hold buffers to the top (inputs at least 28.2 ps after the clock), which took its hold buffers at the tree from 3,215 to about 2,400.
The stage now records its overflow and stops only above 200 edges; the bank's remaining edges are left to detailed routing.
The bank therefore starts at 45.2% against the specification's 53%, which the floorplan check lists as a miss, and the die grows (design review, R-17).

Detailed routing
----------------

The first detailed routing of the edit partition stayed above 4,000 markers, nearly all on M4, V4 and M5 at the SRAM pins.
Two causes were found in the layout: the kit's SRAM views have their M4 pins 24 nm off the M4 tracks wherever the macro's corner lies on the placement grid, and one M5 strap pair of the partition grid lay over the template SRAM's pin column.
Macros are now moved onto the tracks (by at most 24 nm), and the strap offset is chosen for the largest clearance from every pin edge (1.67 um in the edit partition, 0.74 um in the bank).
The first round then fell from 5,106 to 1,340 markers, and the run ended with 4.
Sign-off traced one of them to a short between ``rf_write_data[6]`` and VSS at the register file's pins, which the ECO stage reroutes.

.. list-table::
   :header-rows: 1

   * - seg_edit
     - Setup WNS (SS)
     - Hold WNS (FF)
   * - after the tree
     - +82.7 ps
     - +3.8 ps
   * - global route
     - +74.3 ps
     - +9.3 ps
   * - routed, extracted
     - +78.7 ps
     - +4.3 ps

Bank, second pass
-----------------

The markers of the first pass were read round by round (``-drc_report_iter_step``) in a restarted run: 1,950 of 2,025 lay within 3 um of the west and east edges, between y = 39 and 50 um, the upper end of the port pin band.
The pin placer, asked only for pins one track apart, had put the pins nearest the logic on every M2 and M4 track there, about 45 pins per um against 12 on average, and the global-routing overflow of both passes was in the same gcells.
The pins now stand at least three tracks apart, which spreads them over the whole band (7 to 16 per um), and the band itself is unchanged.

The placement was also changed: at the floorplan's density plus 12 points, the logic filled only the upper two thirds of the band, so the bank now places at a density of 0.50, routability-driven.
The clock tree gives the SRAM clock pins a 60 ps lead for their 50 ps input hold.

.. list-table::
   :header-rows: 1

   * - seg_bank
     - First pass
     - Second pass
   * - Placed setup WNS (SS)
     - +91.9 ps
     - +80.5 ps
   * - Hold buffers at the tree, at global route
     - about 2,400, not counted
     - 2,791, 796
   * - Global-routing overflow
     - 73 edges, 33 minutes
     - none, 8 minutes
   * - Detailed-routing markers after rounds 1 to 8
     - 13,001 after round 1, 3,531 after round 7, then stopped
     - 3,822, 856, 734, 99, 12, 1, 1, 0
   * - Setup WNS at global route, after repair
     - +20.4 ps
     - +35.0 ps

The second pass ran with ``make -f flow/flow.mk seg_bank-detail_route`` at ``b6ce905`` with the pin spacing of the working tree (committed with this record).

ECO
---

Sign-off's first run on the routed edit partition found 1,058 scan-enable pins with a slew of up to 12.8 ns: the functional constraints hold ``scan_en`` at 0, so no repair had buffered it.
The ECO stage (``flow/scripts/eco.tcl``) frees ``scan_en`` and ``test_mode`` from case analysis, repairs slew, setup and hold on the incremental global route, places only the new cells, reroutes every net of a new or moved cell and every net with a routing marker, and fills again.
In the edit partition it added 106 buffers on ``scan_en``.

The bank's detailed routing had not finished when this record was written, and it had stopped converging: 13,001 markers after its first round, 3,703 after its fifth and 3,531 after its seventh, spread over M2 to M5::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0    137      0    130      0
  EOL                 82      0    109      0     98      0     26
  Metal Spacing       91      0    111      0     52      0     27
  Short              438     49    345      8    338     13     48
  eolKeepOut         276      0    376      0    650      0    126

The 73 edges of global-routing overflow beside the corner SRAMs were not the only cause: the markers are spread over the band, where the write buffer (1,536 payload flip-flops at depth 3), about 2,400 hold buffers and the 512-bit buses share 57.5 um of height.
The bank needs more routing room than its 45.2% outline gives, or fewer hold buffers; the ECO stage and the GDS have not run on it.

The bank's first ECO on its second-pass layout stopped in detailed routing on a pin without access point (DRT-1231, ``check_payload[149]$_DFF_P_/D``): a new buffer had taken the only access to a neighbour's pin, whose old wire stayed.
The stage now also reroutes every net of a cell within 1 um of a new, moved or resized one (a neighbour's clock net excepted).
In the bank that was 414 changed cells and 8,384 beside them, 11,116 nets in all, and the reroute ended with no markers in 31 minutes; in the edit partition it cleared the short at the register file.
After hold repair, the stage also buffers every input port that reaches a cell other than a buffer, which the bank's scan inputs 5 to 7 did.

.. list-table::
   :header-rows: 1

   * - seg_bank, second pass
     - Setup WNS (SS)
     - Hold WNS
   * - routed, extracted (flow)
     - +107.2 ps
     - -18.3 ps
   * - after the ECO stage (flow, global-route parasitics)
     - +35.0 ps
     - +5.2 ps

Both partitions' clock-tree stages were run again with the clock-tree script at ``114d20f`` (by ``make``, after the script's fingerprint changed) and wrote byte-identical databases. The edit partition's ECO stage, run again with the ECO script at ``8da5fbc`` (5 threads, 594 s, no routing marker left, flow figures +67.9 ps setup and +10.2 ps hold), wrote the same netlist (``final.v`` identical) with routing that differs in detail (``final.odb`` and ``final.def`` differ); the signed-off layout was put back in the build, and its parasitics extracted again from it (the file's header carries its date, so it is never byte-identical). The bank's ECO rerun was stopped before it wrote anything.

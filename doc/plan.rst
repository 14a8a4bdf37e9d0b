Hypostyle-SEG design specification
===================================

Hypostyle-SEG is one ingress slice of a fabric interface chip.
It takes packets from the packet processor on its west edge, cuts them into 64-byte cells with a CRC-32 each, stores every cell once in four banks, and sends one copy of each cell to every destination of the packet on its east edge.
Each copy gets its own 64-bit header, stamped from a per-destination template with that destination's sequence number, the last-cell flag and a CRC-16.
The cell format follows the segmentation scheme of "Design of an ATM-FDDI Gateway" (sections 5.2 and 5.4): a per-cell sequence number, a last flag, a payload check and a header copied from a per-channel table.

The design is built in ASAP7 for a core clock of 1.0625 GHz (941.18 ps).
It holds about 110,000 placed cells and 25 SRAM macros in three levels.
What you see at the ports and registers is specified in the interface document (Hypostyle-SEG interface), and the ports and cycle timing of every unit in the unit contract (Units and internal interfaces).

Levels
------

==============  ==========  =====================  ===================  ========================
Level           Module      Instances              Estimate (cells)     Ceiling in the limits
==============  ==========  =====================  ===================  ========================
Top             seg_top     1                      14,000 own           28,000
Bank partition  seg_bank    u_bank0 to u_bank3     19,000 each          38,000
Edit partition  seg_edit    u_edit                 20,000               40,000
==============  ==========  =====================  ===================  ========================

Both partitions are hardened once and placed as macros at the top.
The size parameter is ``WRITE_BUFFER_DEPTH`` of ``seg_bank`` (range 1 to 3).
The first synthesis of the bank at depth 2 counted 12,028 cells against the estimate of 19,000, so the depth is set to 3, the value nearest the estimate.
It is the module default, taken from ``seg_pkg``, because the top instantiates the partitions without overrides.
The segmenter reads the same package constant for its write credits, so the two can never disagree.

Throughput
----------

The block must send one cell copy per cycle while it accepts one ingress beat per cycle.
Two beats make a cell, so a new cell arrives every second cycle and a packet to a group of two destinations needs exactly one copy per cycle.
Every unit on the copy path is therefore designed for an issue in every cycle with no bubble in steady state, and the testbench measures both rates over a steady-state window.

Clocks and resets
-----------------

=========  ===========  ==================================  =========================================
Clock      Port         Period                              Notes
=========  ===========  ==================================  =========================================
clk        clk, north   941.18 ps (func), 10 ns (shift)     core clock of all three levels
axi_clk    axi_clk      1882.35 ps (func), 10 ns (shift)    divided outside from the source of clk
=========  ===========  ==================================  =========================================

The rising edges of ``axi_clk`` are aligned with every other rising edge of ``clk``.
The two clocks are timed together as related clocks, so no synchronizer sits between the AXI-Lite engine and the core.
There are no asynchronous clocks.
The modes are ``func`` and ``shift`` (scan shift at 100 MHz on both clocks); ``test_mode`` is static in both, and ``scan_en`` is held by case analysis in each.

Each domain has its own reset pin, ``rst_n`` and ``axi_rst_n``, active low.
Each goes through a reset synchronizer (``seg_reset_sync``) of two flip-flops that sample the pin, so that assertion and release both land on a clock edge of their own domain.
``test_mode`` bypasses the synchronizer.
Every other flip-flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
A partition's ``rst_n`` is driven by a top register and registered once more inside the partition.

Ready signals never follow a reset asynchronously.
``in_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready`` and ``eg_active`` are each the AND of a register of their own and registered enables (``core_active`` and the AXI engine's reset state).
A reset therefore lowers them on a clock edge, which the master at the other end samples with the same value as the engine.
An asynchronous assertion could change a ready inside the setup window of the master's flip-flop, so that the master sees an address accepted that the engine never recorded.

A core reset alone empties the buffer and returns every core register to its reset value: credit counters to 0, every destination disabled, counters cleared, the packet queue and copy contexts empty, and every block free.
The edit partition then writes every copy-list descriptor empty and every sequence number zero, one entry per cycle for 256 cycles.
Templates keep their contents.
At the end of this pass ``core_active`` rises and, with it, ``in_ready``, the AXI-Lite readies and ``eg_active``.
Cells in flight are lost, so the fabric adapter must reset its receive side with ``rst_n`` and return credits only while ``eg_active`` is high (Integration notes).
A sticky status bit in the AXI-Lite domain (STATUS.CORE_RESET) tells software to reprogram the core.

An AXI-Lite reset alone aborts the bus engine and leaves traffic and configuration untouched.
Every configuration and status register sits in the core domain.
The AXI domain holds only the protocol engine, one request register and the sticky status bit.

The engine passes one request at a time to the core as a toggle.
The core keeps its own copy of the toggle and acts when the two differ, copying the request into a core register at that moment.
While the AXI domain is in reset, the core's copy follows the toggle without acting.
This is needed because the toggle returns to its reset value: without it, an odd number of completed accesses before an AXI reset would make the running core execute the last request once more.
A toggle raised before the core's own reset ended is ignored, an access outstanding when the core enters reset is answered with SLVERR, and a core answer to a request that an AXI reset aborted is dropped.

Data flow
---------

Ingress and segmentation
^^^^^^^^^^^^^^^^^^^^^^^^

``seg_ingress`` holds the west port registers, a two-entry skid buffer behind a registered ``in_ready``, and the assembly of two 256-bit beats into one cell.
``seg_segmenter`` computes the CRC-32 of each cell, takes blocks from the allocator and launches one write per cell to a bank.

A packet fills four-cell blocks.
Cell ``i`` of a packet is written to bank ``(s + i) mod 4`` at the address of block ``i / 4`` of the packet, where ``s`` is the packet's start bank.
The start bank is the bank after the last cell written, so the write stream visits the banks in strict rotation across packet boundaries, and the packet descriptor carries ``s`` as two bits.
Writes to one bank are then eight cycles apart at full ingress rate, longer than the write-credit loop, and any free block can start a packet.
An earlier form of this rule placed cell ``i`` of block ``b`` at bank ``(b + i) mod 4`` and kept four free queues by ``b mod 4``.
It confined a long packet to one quarter of the blocks: back-to-back packets of 9,216 bytes to groups of two then ran at 82% of the required rate.

Each bank has ``WRITE_BUFFER_DEPTH + 1`` write credits (its input register and its write buffer), taken at launch and returned on ``wr_done``.
A packet is handed to the scheduler only when every bank has retired all writes launched up to the packet's last cell.
The segmenter records the count of launched writes of each bank at the last cell and waits for each bank's ``wr_done`` count to reach it.
Without this rule a copy can read a cell that is still waiting in another bank's write buffer.

Packets longer than 9,216 bytes (144 cells), packets cut short by a new start of packet, and packets with a reserved tag bit set are dropped and counted, and their blocks freed.

Allocation and scheduling
^^^^^^^^^^^^^^^^^^^^^^^^^

``seg_alloc`` keeps the free bitmap in 256 flip-flops with a small prefetched free-block queue, from which it hands blocks against credits to a two-entry prefetch in ``seg_segmenter``, and the block link table in one 256x32.
Its single port serves link writes, link reads for the scheduler and free walks, in that order of priority.
A link entry is written only when a packet continues into another block, and the descriptor carries the head and tail blocks, so a one-block packet never touches the table.

``seg_sched`` queues 16 packet descriptors, expands multicast groups through the copy list in the edit partition, and runs 16 copy contexts.
It issues one cell per cycle by round robin among contexts whose destination has credit.
A destination has at most one active copy, so its cells leave in packet order and two packets never interleave on it.
The 256 credit counters are decremented at issue and incremented by the credit return, which is registered at the east edge.
A destination has an enable bit.
A copy to a disabled destination completes without issuing, and a copy abandoned after at least one cell advances the destination's sequence number by one with no cell (a skip request), so the receiver sees a gap.
The last copy of a packet frees its blocks, and a packet with no enabled destination is freed at once and counted.

A template or sequence-number access from the register unit needs a cycle with no issue.
The scheduler withholds an issue to place it within two cycles of the request, so a continuous copy backlog can never starve the access.
A copy-list access is placed in a cycle with no lookup, once no lookup is in flight and before the next packet's first lookup, so each packet's expansion sees the old or the new list.

Partitions
^^^^^^^^^^

A bank holds 256 cells: four 256x128 for the payload and one 256x64 for the CRC-32, the byte count and the last flag.
Reads have priority and never wait, so read latency is fixed at five cycles.
Writes wait in the input register and a write buffer for a cycle with no read.
The CRC-32 is recomputed on every read and compared.
A cell that fails is still sent as read, with its stored CRC, so that the receiver's own check discards it while credits and sequence numbers stay in step.

The edit partition holds the copy list (two 256x64, table A indexed by group), the header templates (one 256x128) and the sequence numbers (one 128x64 two-port register file, two destinations per word).
The sequence numbers are read at I2 and written at I4 with a masked write of one half.
The two requests ahead of a request are bypassed by destination, so back-to-back cells to one destination, and to the two destinations that share a word, see every update.

Copy pipeline
-------------

====  ==========================================  ============================================
Cyc   Bank path                                   Edit path
====  ==========================================  ============================================
I0    issue register in ``seg_sched``             same issue
I1    bank input register                         edit input register
I2    SRAM read                                   template and sequence reads
I3    read data register                          read data register, bypass
I4    CRC-32 check register                       sequence update and write, header, CRC-16
I5    bank output register                        edit output register
I6    egress register, ``eg_valid`` high          egress register
====  ==========================================  ============================================

A cell leaves the east edge six cycles after issue, one cycle inside the specification's bound of seven.
The header meets its payload at I6 because both paths have the same depth, and at most one bank answers in a cycle, so the OR merge of the four zeroed buses never mixes two cells.
Any spare stage goes on the request side before the fan-out, for all four banks and the edit path alike, never between I5 and I6.

Memories
--------

==================  ===================  ===============  ===================================  =====
Wrapper             Kit macro            Size (um)        Use                                  Count
==================  ===================  ===============  ===================================  =====
seg_sram_256x128    fakeram_256x128      16.72 x 84.0     bank payload (4 each), templates     17
seg_sram_256x64     fakeram_256x64       16.72 x 42.0     bank cell information, copy lists    6
seg_sram_256x32     fakeram7_256x32      8.36 x 42.0      link table                           1
seg_rf_128x64       fakeregfile_128x64   8.36 x 33.6      sequence numbers                     1
==================  ===================  ===============  ===================================  =====

The kit's simulation model of ``fakeregfile_128x64`` has the wrong ports, so the project's own model is in ``rtl/macros``.
The kit's fakeram models OR a write into the old word, so the project's own models of those are used too.
All macros have typical-only Liberty (218 ps clock to output, 50 ps setup and hold), so every timing figure that rests on them is an estimate.

Sizes
-----

Partition outlines are sized for 53% utilization, counted as standard cells and macros over the core area, unless routing needs more room.

===========  ===============  ======================  ================  ====================
Partition    SRAM area (um2)  Cell area, est. (um2)   Core at 53%       Planned outline (um)
===========  ===============  ======================  ================  ====================
seg_bank     6,320            2,600                   16,830 um2        120 x 140
seg_edit     3,090            2,700                   10,920 um2        80 x 140 (planned)
===========  ===============  ======================  ================  ====================

The cell areas are estimates from the planned counts.
The flow recomputes each outline from the synthesized area at 53%, and the run records give the figures it used.

Routing sets two outlines apart from that rule.
The edit partition synthesizes to about 3,400 cells (640 um2), far below its estimate, so its outline is as wide as its two SRAM columns and the channel between them.
That channel carries about 700 SRAM pin nets to the logic and needs 20 um, so the partition is 55.6 x 136.1 um at 52.0%.
A bank's pair channels carry about 530 nets each and also need 20 um (12 um for the info SRAM's), and the logic band under the SRAM row must take about 560 port pins on each side, which needs one um of edge for every 12 pins and 8 um clear of the SRAM row.
The bank is therefore 141.8 x 143.6 um and starts at 45.2%, below the 53% target (design review, R-17).

The die follows from these outlines, the 11.88 um channels, a west strip of 40.5 um and an east column of 114.5 um: 464.5 x 301.3 um, or 1.54 to 1 against the specification's 1.2 to 1 (design review, R-18). The strip and the column are wider than the plan's 26 um and 82 um, because the top's own logic is about four times its estimate and global routing overflowed in both at the plan's widths.

Floorplan
---------

Data enters on the west edge and leaves on the east edge, so the floorplan follows that flow.

* West strip, 40.5 um wide: ingress registers, segmenter and the write-bus launch registers, with the AXI-Lite engine and the reset synchronizers at its north end under the AXI pins.
* Bank array, 2 x 2 with 12 um channels: ``u_bank0`` north-west, ``u_bank1`` north-east, ``u_bank2`` south-west, ``u_bank3`` south-east. North banks are placed R0 and south banks MX, so every bank has its write port on the west, its read port on the east and its clock and scan pins on the central channel.
* East column, 114.5 um wide: ``u_edit`` in its north-east corner, flush with the east edge, and the scheduler, the register unit's core side, the link table, credit registers and merge west of and below it, with the egress and credit pins on the east edge below ``u_edit``. Global placement places the top without regions; the connections keep the scheduler, the register unit's core side, the merge and the allocator in the column.

Inside a bank the SRAMs form a row along the north edge in mirrored pairs whose pins face a shared channel, and a logic band runs from the west pins to the east pins below them.
Inside the edit partition the SRAMs form two columns whose pins face a shared channel opening to the logic, and all pins are on the south edge, facing the scheduler and the merge.

Write buses to ``u_bank1`` and ``u_bank3`` and read buses from ``u_bank0`` and ``u_bank2`` cross the neighbouring bank on M6 and M7.
The two west banks' read buses are joined by an OR of their zeroed data where the channels cross (``u_join_west``), so that one bus of 551 wires, not two, crosses the east banks; their valid bits stay separate.
The bank drives each read-port pin with a BUFx12f, so that a read bus crosses the next bank to the merge (about 200 um) with no repeater; with the bank's BUFx2 port buffers the top's repair put about 1,800 repeaters of these nets into the channels, and global routing overflowed along them.
Partitions route M1 to M5, including their supplies.
The top routes to M7, also over the partitions, and M8 and M9 carry power.

Clock tree
^^^^^^^^^^

The clock enters at the middle of the north edge and runs down the channel between the north banks to a root at the centre of the bank array.
From there it is balanced to the five partition clock pins, allowing for each partition's own insertion delay, to the two top regions and to the top SRAM.
Clock gates are integrated clock-gating cells with a test enable. Synthesis inserts them, and the scan step ties their test enables to ``scan_en``.

Power grid and IR drop
^^^^^^^^^^^^^^^^^^^^^^

Partitions have M1 and M2 rails and M5 straps over the SRAMs' M4 supply pins; the M5 straps are the partition's supply pins.
The top has M6 and M7 straps in its own regions and an M8 and M9 mesh over the die, joined to the partitions' M5 pins by via stacks.
The top is fed at bumps modelled on M9, a 50 um grid per rail, each bump a pad-sized patch on the M9 straps.

The specification's 3% static drop per rail is shared between the levels, because their drops add: 2.5% for the top and 0.5% for each partition.
A bank's SRAM power alone is 4 x 3 + 1.5 = 13.5 mW on about 0.017 mm2, near 0.8 W/mm2, which point feeds would turn into most of the budget.
A partition fed along all its M5 pins drops only a few tenths of a percent, so the larger share goes to the top.

Scan
^^^^

Scan uses 48 chains: 8 in each partition and 8 in the top.
Bank ``k`` uses chains ``8k`` to ``8k + 7``, the edit partition chains 32 to 39 and the top chains 40 to 47, with the ``axi_clk`` registers on chains of their own.
Flops are swapped to scan flops and chains stitched by location with the project's own script, because the flow's scan replacement fails on ASAP7.
Chains start and end on the south edge.

Timing budgets
--------------

The targets are checked at SS (0.63 V, 100 C) with 5% OCV, hold also at FF, with 30 ps setup and 8 ps hold uncertainty.

======================================  ==========  =====================================================
Path                                    External    Left inside
======================================  ==========  =====================================================
Ingress input and output (45%)          424 ps      about 490 ps before uncertainty and derates
Egress and credit input and output      612 ps      about 300 ps: outputs straight from the egress
(65%)                                               register row, credits straight into registers
AXI-Lite input and output (40%)         753 ps      about 1.1 ns of the 1882 ps period
Partition ports                         659 ps      282 ps, enough for a register next to the pin
======================================  ==========  =====================================================

The partition split is 70% of the period outside and 30% inside, one set for all four bank placements and one for the edit partition.
A bank's inputs also arrive at least 3% of the period (28.2 ps) after the clock, so that the hold buffers of its 560 write-port bits stand in the top, where the west strip has room, and not at the bank's crowded west edge.
The farthest bank (``u_bank0``) has the one cycle I5 to I6 for about 400 um of top wire, which at about 60 ps per 100 um of repeated wire leaves more than half of the cycle.

Verification
------------

The reference model and the self-checking top-level testbench are written from the interface document.
The runs are listed in the testbench, and the review table (Design review) names the run or check that covers each finding.
Two Murphi models check the buffer-ownership messages and the sequence-number pipeline (``make model``); what they found and decided is recorded in the section below as the models land.

Protocol models
^^^^^^^^^^^^^^^

Two Murphi models check the parts of the design where a pipeline or a message protocol reads shared state and changes it later.
You run them with ``make model``, outside CI, and each finishes in under five minutes.

The buffer model (``model/buffer.m``) covers allocation, cell writes through a bank's write buffer, ``wr_done``, hand-over, expansion into copies, issue, read, free and credits.
It uses 2 banks, 3 blocks of one cell per bank, 2 packet slots, 2 destinations, 2 copy contexts, packets of 1 to 3 cells, a write-buffer depth of 1 and a credit limit of 1.
A message that a state does not expect is an error, for example a ``wr_done`` with no write outstanding, or a link read of a block the copy does not own.
It checks that a block is never both free and owned, never freed twice and never freed while a copy still reads it, that a read returns the cell written for its packet, that copies keep packet order per destination, that credits are conserved, and that every state can drain to an empty buffer.
With the hand-over rule above it passes (2.7 million states, about 110 s on 4 threads).
With a packet handed over on its last cell's ``wr_done`` alone, it finds the stale read of DR-1 within a second: a 2-cell packet's first cell waits in bank 1's write buffer while its last cell retires in bank 0, the packet is handed over, and its first cell is read from bank 1 before the write lands.
The top-level run ``dr1_hazard`` repeats that case.

Writing the model settled three rules that the RTL follows.
A packet's blocks are freed only when its expansion is complete and no copy of it is live, because copies can finish while later destinations are still being expanded.
A new copy waits for every older copy to the same destination.
A free walk reads a block's link before it frees the block, so the segmenter cannot take and relink the block before the walk has read it.
The model leaves out destination disable and skips, copy-list lookups, credit overflow, resets and cycle timing, and samples the SRAM at issue, which holds because a freed block takes more cycles to be written again than a read takes to reach the SRAM.

The sequence model (``model/sequence.m``) steps the sequence-number pipeline cycle by cycle: issue, the I2 read of a 64-bit word, the bypass at I3, the masked half-word write and the register file's own behaviour when a read and a write hit one word on one edge.
It uses 4 destinations in 2 words and 2-bit numbers, with header requests, skips, and register reads and writes of sequence numbers as issue bubbles.
It checks that every header carries its destination's previous number plus one, with a skip counting one, that a register write sets the next number exactly, that a register read returns the current number, and that the other half of a word never changes.
It passes (1.77 million states, about 65 s on 4 threads), and deadlock cannot occur because the pipeline never stalls.
With one bypass stage it finds a repeated number (a request, an idle cycle and a request to the same destination: the second read lands on the edge of the first write and gets the old word).
With an unmasked write it finds the neighbour's number overwritten.
Both cases are directed tests.

The model settled the pipeline edges: the register file is read on the edge into I2, the bypass and increment are done on the registered data at I3, and the write is driven from I3 so it lands on the edge into I4.
Exactly two requests ahead are then not yet in the register file.
A register read of a sequence number returns the number that the next header to that destination will carry.
The model leaves out templates, copy lists, the header fields and CRC, initialization and reset, the 32-bit width and the 256 destinations.

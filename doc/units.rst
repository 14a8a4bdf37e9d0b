Units and internal interfaces
=============================

This document gives the ports and cycle timing of every unit inside ``seg_top``, ``seg_bank`` and ``seg_edit``.
The block's external behaviour is in the interface document (Hypostyle-SEG interface). Cycle numbers count clock edges of ``clk``.
A signal "in cycle n" is the output of a register loaded at edge n. All resets inside the units are synchronous and active high (``rst``) unless noted.

Shared definitions are in ``rtl/seg_pkg.sv``: sizes, the descriptor layout, the table numbers, ``crc32_cell`` and ``crc16_header``.

Copy pipeline
-------------

A copy issue is the output of the issue register in ``seg_sched`` (cycle I0).
The bank and edit paths have the same depth, so the payload and its header reach the egress register row together.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bank path
     - Edit path
   * - ``I0``
     - ``rd_valid``, ``rd_addr`` at the pins
     - ``hq_*`` at the pins
   * - ``I1``
     - bank input register
     - edit input register
   * - ``I2``
     - SRAM read (data valid after 218 ps)
     - template and sequence-number reads
   * - ``I3``
     - read data register
     - read data register, sequence bypass
   * - ``I4``
     - CRC-32 check register
     - new sequence number, RF write
   * - ``I5``
     - ``rsp_*`` output register
     - ``hdr_*`` output register
   * - ``I6``
     - ``eg_*`` egress register in seg_merge
     - egress register

So ``rsp_valid`` is high exactly five cycles after ``rd_valid``, ``hdr_valid`` exactly five cycles after ``hq_valid`` with ``hq_skip`` low, and ``eg_valid`` six cycles after the issue.

Reset control (``seg_reset_ctrl``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``axi_clk``
     - in
     - clocks
   * - ``rst_n``, ``axi_rst_n``
     - in
     - raw reset pins, each through its own ``seg_reset_sync``
   * - ``test_mode``
     - in
     - bypasses both synchronizers
   * - ``edit_ready``
     - in
     - ``u_edit.cfg_ready`` (edit initialization done)
   * - ``core_rst``
     - out
     - clk domain, registered, 1 while the core is in reset
   * - ``axi_rst``
     - out
     - axi_clk domain, registered, 1 while the AXI engine is in reset
   * - ``part_rst_n``
     - out
     - clk domain, registered from ``core_rst``, drives every partition's ``rst_n``
   * - ``core_active``
     - out
     - clk domain, registered, 1 when the core is out of reset and the edit is initialized
   * - ``core_active_next``
     - out
     - next value of ``core_active``, so that ``seg_merge`` can drive ``eg_active`` straight from a register at the east edge

Both synchronizers are two flip-flops that sample the pin, so assertion and release both land on a clock edge.
``core_active`` falls on the same edge as ``core_rst`` rises.
The AXI domain reads ``core_rst`` and ``core_active`` directly. The paths are timed, because the clocks are related.

Ingress (``seg_ingress``)
-------------------------

Port registers, a two-entry skid buffer behind a registered ready, and cell assembly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``in_*``
     - --
     - the top's ingress port (interface document)
   * - ``accept``
     - in
     - ``core_active_next`` AND CONTROL.INGRESS_ENABLE; the ingress registers it beside the port, and ``in_ready`` is the AND of that register and the ready register
   * - ``cell_valid``
     - out
     - a cell or an abort marker is offered
   * - ``cell_ready``
     - in
     - the segmenter takes it in this cycle
   * - ``cell_data[511:0]``
     - out
     - bytes 0 to 63 of the cell, byte k in bits 8k+7:8k, unused bytes zero
   * - ``cell_bytes[6:0]``
     - out
     - bytes in this cell, 1 to 64
   * - ``cell_first``
     - out
     - first cell of a packet; ``cell_tag`` is valid
   * - ``cell_last``
     - out
     - last cell of a packet
   * - ``cell_abort``
     - out
     - the open packet ended abnormally; no data, first and last are 0
   * - ``cell_tag[31:0]``
     - out
     - ``in_tag`` of the packet's first beat
   * - ``runt_beat``
     - out
     - pulse: a beat without in_sop arrived with no packet open and was discarded

A beat with ``in_sop`` while a packet is open closes the open packet with an abort marker, then starts the new one.

Segmenter (``seg_segmenter``)
-----------------------------

CRC-32 per cell, block and bank selection, write launch, write credits and the hand-over rule.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``cell_*``
     - --
     - from ``seg_ingress``
   * - ``blk_valid``, ``blk_id[7:0]``
     - in
     - a free block handed over by ``seg_alloc`` in this cycle, into the prefetch; from a register
   * - ``blk_take``
     - out
     - a register: one block of the prefetch was used in the previous cycle, which returns one credit to ``seg_alloc``
   * - ``lw_valid lw_block[7:0]``, ``lw_next[7:0]``
     - out
     - link write: link[lw_block] = lw_next; always accepted
   * - ``wr_valid[3:0]``
     - out
     - one per bank, from the launch register
   * - ``wr_addr[7:0]``, ``wr_data[511:0]``, ``wr_crc[31:0]``, ``wr_bytes[6:0]``, ``wr_last``
     - out
     - shared write bus to all four banks
   * - ``wr_done[3:0]``
     - in
     - from the banks; registered here before use
   * - ``pd_valid``, ``pd_ready``
     - --
     - packet descriptor to ``seg_sched``
   * - ``pd_head[7:0]``, ``pd_tail[7:0]``
     - out
     - first and last block
   * - ``pd_start_bank[1:0]``
     - out
     - bank of cell 0
   * - ``pd_cells[7:0]``
     - out
     - cell count, 1 to 144
   * - ``pd_last_bytes[6:0]``
     - out
     - bytes in the last cell, 1 to 64
   * - ``pd_multicast``
     - out
     - tag bit 31
   * - ``pd_dest[7:0]``
     - out
     - destination, or group when multicast
   * - ``pd_drop``
     - out
     - blocks are to be freed with no copy
   * - ``rx_packet``, ``rx_drop``
     - out
     - pulses for the counters

Cell ``i`` of a packet is written to bank ``(start + i) mod 4`` at the address of block ``i / 4`` of the packet.
``start`` is the bank after the previous cell written, so the write stream visits the banks in strict rotation across packets.
A new block is taken at cells 0, 4, 8 and so on; from the second block on, the previous block's link entry is written.
Each bank has ``BANK_WRITE_CREDITS`` (``WRITE_BUFFER_DEPTH`` + 1) credits, taken at launch and returned on ``wr_done``.
A packet is offered on ``pd_*`` only once every bank has returned ``wr_done`` for every write launched up to its last cell.
A packet whose tag has a reserved bit set (30:8) is consumed and counted without writing anything.
A packet that reaches its 145th cell, or ends with an abort marker after at least one cell was written, is handed over with ``pd_drop`` so that its blocks are freed; its remaining cells are discarded.
``cell_ready`` is a register, so the segmenter takes at most one cell every two cycles, which is the full ingress rate.
Hand-over waits in a queue of four packets, and ``rx_packet`` pulses at a kept packet's last cell.

The cell stage decides whether it advances from its own registers only, so that the decision and everything it loads can sit together beside the ingress:

* New blocks come from a prefetch of ``BLOCK_PREFETCH`` (2) free blocks, filled by ``seg_alloc`` against credits. A block that the cell stage uses returns its credit on ``blk_take`` in the next cycle; the allocator hands over the next block one cycle after that at the earliest, and it is usable the cycle after it arrives. That loop of three cycles against one cell every two cycles leaves back-to-back single-cell packets one block per cell with two entries. The prefetch is cleared during the core reset and one cycle after it, since the allocator leaves reset one cycle later and its last hand-over before its reset is void.
* The packet that ends at a cell is registered with the writes then in flight (``push_q``, ``push_entry``, ``push_pending``) and appended to the hand-over queue in the next cycle, less the writes retired in that cycle. ``queue_used`` counts the queue's entries and the registered push, and the cell stage waits while it reaches four. A packet is therefore offered on ``pd_*`` one cycle later than its last write would allow on its own.
An abort marker from the ingress has ``cell_bytes`` 0 and no valid tag.

Allocator (``seg_alloc``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``blk_valid``, ``blk_id``, ``blk_take``
     - --
     - free blocks handed over from the head of a four-entry queue, prefetched from the bitmap, one for each of ``BLOCK_PREFETCH`` credits; ``blk_take`` returns a credit
   * - ``lw_valid``, ``lw_block``, ``lw_next``
     - in
     - link write from the segmenter, highest priority, never refused
   * - ``lr_valid``, ``lr_ready``
     - --
     - link read request from ``seg_sched`` (``lr_ready`` combinational)
   * - ``lr_block[7:0]``, ``lr_tag[3:0]``
     - in
     - block to read, tag returned with the answer (context number)
   * - ``lrsp_valid``, ``lrsp_tag[3:0]``, ``lrsp_next[7:0]``
     - out
     - answer, exactly ``LINK_READ_LATENCY`` (3) cycles after the request was taken
   * - ``fr_valid``, ``fr_ready``
     - --
     - free request from ``seg_sched``
   * - ``fr_head[7:0]``, ``fr_tail[7:0]``
     - in
     - blocks of the packet; a walk of the link table frees those between them
   * - ``free_blocks[8:0]``
     - out
     - number of free blocks, 0 to 256, for STATUS

One SRAM port (``seg_sram_256x32``, next block in bits 7:0) serves link writes, link reads and free walks, in that order of priority.
A block handed over to the segmenter's prefetch still counts in ``free_blocks`` until the segmenter uses it (``blk_take``).
A free walk frees ``head``, then reads ``link[b]`` for each block until it reaches ``tail``. When ``head`` equals ``tail`` it needs no read.
After reset every block is free.
The allocator repeats the core reset in a register of its own, so it leaves reset one cycle after the other units, while every request into it is still idle.
``free_blocks`` counts registered take and free events, so it trails the queue by two cycles.

Scheduler (``seg_sched``)
-------------------------

Packet slots, multicast expansion, copy contexts, credits and the issue register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``pd_*``
     - --
     - from the segmenter
   * - ``rd_valid[3:0]``, ``rd_addr[3:0][7:0]``
     - out
     - issue register, one copy per bank
   * - ``hq_valid``, ``hq_dest[7:0]``, ``hq_first``, ``hq_last``, ``hq_bytes[6:0]``, ``hq_skip``
     - out
     - issue register, header request to the edit
   * - ``cl_req_valid``, ``cl_req_index[8:0]``
     - out
     - copy-list lookup (index bit 8 selects table B)
   * - ``cl_rsp_valid``, ``cl_rsp_data[63:0]``
     - in
     - answer from the edit, 4 cycles after the request
   * - ``cfg_valid``, ``cfg_write``, ``cfg_table[1:0]``, ``cfg_index[7:0]``, ``cfg_wdata[127:0]``
     - out
     - table access slot register, to the edit
   * - ``tbl_valid``, ``tbl_write``, ``tbl_table``, ``tbl_index``, ``tbl_wdata``
     - in
     - pending table access from ``seg_regs``
   * - ``tbl_taken``
     - out
     - pulse: the access was placed on ``cfg_*``
   * - ``cr_valid``, ``cr_dest[7:0]``
     - in
     - credit return, registered at the east edge, already gated by ``eg_active``
   * - ``credit_limit[5:0]``
     - in
     - CREDIT_LIMIT
   * - ``dest_enable[255:0]``
     - in
     - DEST_ENABLE registers
   * - ``en_wr_valid``, ``en_wr_word[2:0]``, ``en_wr_data[31:0]``
     - in
     - a write to DEST_ENABLE word ``en_wr_word``, for active copies
   * - ``lr_*``, ``lrsp_*``, ``fr_*``
     - --
     - to and from ``seg_alloc``
   * - ``zero_copy``, ``disabled_copy``, ``credit_overflow``, ``list_error``
     - out
     - pulses for the counters

A template or sequence-number access is placed on ``cfg_*`` in a cycle with no issue (``hq_valid`` low), at most two cycles after ``tbl_valid`` rises.
In practice the scheduler registers the request and withholds the issue of the next cycle, so ``cfg_valid`` and ``tbl_taken`` rise together exactly two cycles after ``tbl_valid``.
The scheduler registers its inputs (reset, CREDIT_LIMIT, DEST_ENABLE and its writes, table requests, link answers and packet descriptors), and ``lr_*``, ``fr_*`` and ``tbl_taken`` come straight from registers.
The ``lr_*`` register is refilled only once it is empty, so a link read can be requested every second cycle at most.
A copy that reaches the end of a block before its link read has been picked keeps requesting the read of the block it left, and waits for the answer before it issues again.
A credit return is matched against the 16 contexts one cycle ahead, and the counts of idle destinations are written back to the 256-entry array through registers that every read bypasses.
The array is read in two cycles: the first registers one count from each of the 16 groups of 16 counters (selected by ``dest[3:0]``), the second selects the group by ``dest[7:4]`` and bypasses the pending writes.
A return's read starts in its match stage and a candidate's read as it is loaded, so ``return_space`` and ``read_count`` keep the cycle timing of a one-cycle read.
Each pending write holds its destination decoded into group and member, so the array write starts from registers.
A copy-list access is placed in a cycle with no lookup, once no lookup is in flight and before the next packet's first lookup,
so each packet's expansion sees the old or the new descriptor, never a mixture.

Edit partition (``seg_edit``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in
     - ``rst_n`` is synchronous from a top register, registered again inside
   * - ``hq_valid``, ``hq_dest[7:0]``, ``hq_first``, ``hq_last``, ``hq_bytes[6:0]``, ``hq_skip``
     - in
     - header request
   * - ``hdr_valid``, ``hdr_data[63:0]``
     - out
     - header, five cycles after the request; zero while hdr_valid is low
   * - ``cl_req_valid``, ``cl_req_index[8:0]``
     - in
     - copy-list lookup
   * - ``cl_rsp_valid``, ``cl_rsp_data[63:0]``
     - out
     - descriptor, four cycles after the lookup; zero while invalid
   * - ``cfg_valid``, ``cfg_write``, ``cfg_table[1:0]``, ``cfg_index[7:0]``, ``cfg_wdata[127:0]``
     - in
     - table access in a free slot
   * - ``cfg_rsp_valid``, ``cfg_rdata[127:0]``
     - out
     - five cycles after the access; read data, zero for a write
   * - ``cfg_ready``
     - out
     - initialization done

After reset the edit writes ``DESC_EMPTY`` to all 256 entries of both copy-list tables and zero to all 128 words of sequence numbers, one entry per cycle, then raises ``cfg_ready``.
Templates keep their contents.

Header of a cell: ``h48 = {template[47:24], last, bytes[6:0], seq[15:0]}`` and ``hdr_data = {crc16_header(h48), h48}``.
``template`` is bits 63:0 of the destination's template entry for the first cell of a packet and bits 127:64 for the others.
``seq`` is the destination's 32-bit sequence number before the cell; the stored number becomes ``seq + 1``.
A request with ``hq_skip`` advances the number by one with no header.
The 128x64 register file holds destination ``d`` in word ``d / 2``, bits 31:0 for even ``d`` and 63:32 for odd ``d``.
It is read on the edge into I2 with the address in the I1 register, and the data is registered at I3, where the bypass and the increment are done.
The write port is driven from that I3 logic, so the masked write of the destination's half lands on the edge into I4.
The two requests ahead are therefore the only ones not yet in the register file, and they are bypassed by full destination, the nearer one first.
A write driven from an I4 register would land one edge later and need a third bypass stage.
A sequence-number access from ``cfg_*`` travels the same pipeline: a read returns the bypassed value and a write replaces it.

Bank partition (``seg_bank``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in
     - as for the edit
   * - ``wr_valid``, ``wr_addr[7:0]``, ``wr_data[511:0]``, ``wr_crc[31:0]``, ``wr_bytes[6:0]``, ``wr_last``
     - in
     - a cell to write (west edge)
   * - ``wr_done``
     - out
     - one pulse for each cell written into the SRAMs, in order
   * - ``rd_valid``, ``rd_addr[7:0]``
     - in
     - read (east edge)
   * - ``rsp_valid``, ``rsp_data[511:0]``, ``rsp_crc[31:0]``, ``rsp_bytes[6:0]``, ``rsp_last``, ``rsp_error``
     - out
     - five cycles after the read; all zero while rsp_valid is low
   * - ``rd_hazard``
     - out
     - pulse: a read found a write to its address still buffered

Four ``seg_sram_256x128`` hold the payload (bits 127:0, 255:128, 383:256, 511:384) and one ``seg_sram_256x64`` holds ``{24'b0, last, bytes, crc}``.
Reads always win the SRAMs and never wait. A write waits in the input register and a buffer of ``WRITE_BUFFER_DEPTH`` entries for a cycle with no read.
``rsp_error`` is high when ``crc32_cell`` of the data read differs from the stored CRC. The cell is still sent as stored.

Read join (``seg_read_join``)
-----------------------------

The OR of two banks' read data, CRC and byte count, with no register.
An idle bank drives zeros and only one bank answers in a cycle, so the OR is the answer of either.
``seg_top`` joins the two west banks (``u_bank0`` and ``u_bank2``) in ``u_join_west``, whose gates stand where the channels cross, and the merge takes the joined bus in bank 0's place and zeros in bank 2's; the valid, last, error and hazard bits stay one per bank.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rsp_data[1:0]``, ``rsp_crc[1:0]``, ``rsp_bytes[1:0]``
     - in
     - two banks' read buses, zero while invalid
   * - ``joined_data``, ``joined_crc``, ``joined_bytes``
     - out
     - their OR, in the same cycle

Merge (``seg_merge``)
---------------------

The egress register row at the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rsp_valid[3:0]``, ``rsp_data``, ``rsp_crc``, ``rsp_bytes``, ``rsp_last``, ``rsp_error``, ``rd_hazard`` (one per bank)
     - in
     - bank responses, zero while invalid
   * - ``hdr_valid``, ``hdr_data[63:0]``
     - in
     - header from the edit partition
   * - ``eg_*``
     - --
     - the top's egress port (interface document)
   * - ``core_active_next``
     - in
     - registered into ``eg_active``
   * - ``cr_valid``, ``cr_dest[7:0]``
     - out
     - credit return registered at the east edge, ``eg_credit_valid`` while ``eg_active``
   * - ``tx_cell``, ``crc_error``, ``bank_hazard``, ``cell_mismatch``
     - out
     - pulses for the counters

``eg_valid``, ``eg_payload`` and ``eg_crc`` are the OR of the four banks' responses, and ``eg_header`` is ``hdr_data``.
A cell mismatch is a response whose ``rsp_last`` or ``rsp_bytes`` differs from the header's fields, or a cycle where ``hdr_valid`` differs from the OR of ``rsp_valid``.
The mismatch check runs one cycle after the egress row, to keep it off the 300 ps output paths.

Registers (``seg_regs``)
------------------------

The AXI4-Lite engine in the axi_clk domain, and the register file and counters in the clk domain (interface document).
The engine is ``seg_axi_engine``, instantiated inside ``seg_regs``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``axi_clk``
     - in
     - clocks
   * - ``core_rst``, ``axi_rst``, ``core_active``
     - in
     - from ``seg_reset_ctrl``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - --
     - the AXI4-Lite port (interface document); ``axi_awaddr`` and ``axi_araddr`` are 16 bits
   * - ``rx_packet``, ``rx_drop``, ``runt_beat``, ``zero_copy``, ``disabled_copy``, ``tx_cell``, ``crc_error``, ``credit_overflow``, ``bank_hazard``, ``cell_mismatch``, ``list_error``
     - in
     - event pulses, one count each, registered here before the counters
   * - ``free_blocks[8:0]``
     - in
     - from ``seg_alloc``, registered here for STATUS
   * - ``tbl_valid``, ``tbl_write``, ``tbl_table[1:0]``, ``tbl_index[7:0]``, ``tbl_wdata[127:0]``
     - out
     - pending table access, held until ``tbl_taken``
   * - ``tbl_taken``
     - in
     - the access was placed on ``cfg_*``; ``tbl_valid`` falls on the next edge
   * - ``cfg_rsp_valid``, ``cfg_rdata[127:0]``
     - in
     - answer of the edit; a read loads TBL_DATA0 to 3, and TABLE_BUSY clears
   * - ``ingress_enable``
     - out
     - CONTROL.INGRESS_ENABLE
   * - ``credit_limit[5:0]``
     - out
     - CREDIT_LIMIT
   * - ``dest_enable[255:0]``
     - out
     - DEST_ENABLE0 to 7, destination ``d`` in bit ``d``
   * - ``en_wr_valid``, ``en_wr_word[2:0]``, ``en_wr_data[31:0]``
     - out
     - one cycle, in the first cycle that ``dest_enable`` shows the written word

``axi_awready`` and ``axi_wready`` rise together for one axi_clk cycle once both ``axi_awvalid`` and ``axi_wvalid`` are high, and ``axi_arready`` for one cycle once ``axi_arvalid`` is high and no write is offered.
Each is the AND of its own register, ``core_active`` and ``~axi_rst``.
``axi_bvalid`` and ``axi_rvalid`` are the AND of their own register and ``~axi_rst``, so an answer that arrives on the edge that registers the AXI reset never shows at the port.
An access is answered three axi_clk cycles after its acceptance: ``axi_bvalid`` or ``axi_rvalid`` rises on the third axi_clk edge after the edge that takes the access.
The core accepts a request on the first clk edge after the toggle changes, and only while ``req_pending`` is high and neither ``core_rst`` nor ``axi_rst`` is high; it registers that acceptance, takes the command into its own registers on the next clk edge, and answers two clk edges later.
The acceptance is registered because the engine stands beside the AXI pins and the command registers beside the read select, and the clock gate of the command registers sees its clock about 200 ps before the registers do.
The engine holds the request until it is answered, and an AXI reset reaches the engine's registers no sooner than the next axi_clk edge, so the command taken one cycle late is the one accepted.
STATUS.CORE_RESET is set while ``core_rst`` is high or ``core_active`` is low, and an AXI reset clears it only in its first axi_clk cycle, with the set taking priority, so it reads 1 after any core reset, whichever reset ends first.

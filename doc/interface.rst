Hypostyle-SEG interface
=======================

Hypostyle-SEG takes packets on a 256-bit ingress port, cuts them into 64-byte cells with a CRC-32 each, stores every cell once and sends one copy of each cell to every destination of the packet.
Each copy carries its own 64-bit header, built from the destination's template, its sequence number, the last-cell flag, the byte count and a CRC-16.
Egress is credit based, with one credit per cell and a counter for each of the 256 destinations.
You configure the block through an AXI4-Lite port: enables, the credit limit, the copy lists of the 256 multicast groups, the header templates and the sequence numbers.

This document gives what you see at the ports and registers of ``seg_top`` and at the partition ports of ``seg_bank`` and ``seg_edit``.
The cycle timing inside the block is in the unit contract (Units and internal interfaces).
A cycle is a ``clk`` cycle unless it is called an ``axi_clk`` cycle.

Clocks and resets
-----------------

===========  ===  ==============================================================================
Port         Dir  Description
===========  ===  ==============================================================================
clk          in   Core clock, 941.18 ps (1.0625 GHz)
axi_clk      in   AXI4-Lite clock, ``clk`` divided by two from the same source, rising edges aligned with every other rising edge of ``clk``
rst_n        in   Core reset, active low, asynchronous at the pin, sampled by two flip-flops on ``clk``
axi_rst_n    in   AXI4-Lite reset, active low, asynchronous at the pin, sampled by two flip-flops on ``axi_clk``
===========  ===  ==============================================================================

Hold each reset low for at least three cycles of its own clock, and assert both at power-up.
A reset acts within three cycles of its own clock after its pin falls, and the AXI4-Lite readies follow a core reset at the next rising edge of ``axi_clk``.
From then on the ports behind it accept nothing until the reset has ended and, for the core, initialization is done.

Ports of seg_top
----------------

Ingress (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  =======================================================================
Port              Dir  Width  Description
================  ===  =====  =======================================================================
in_valid          in   1      A beat is offered
in_ready          out  1      The block takes the beat at this edge if ``in_valid`` is high
in_data           in   256    Beat data, byte k in bits 8k+7:8k
in_sop            in   1      First beat of a packet
in_eop            in   1      Last beat of a packet (a one-beat packet has both ``in_sop`` and ``in_eop``)
in_empty          in   5      Unused bytes of the last beat, 0 to 31, read on the ``in_eop`` beat only
in_tag            in   32     Read on the ``in_sop`` beat only: bit 31 multicast, bits 7:0 destination or group, bits 30:8 reserved (zero)
================  ===  =====  =======================================================================

A beat is transferred at a rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are both high.
``in_ready`` is low while CONTROL.INGRESS_ENABLE is 0, while the core is in reset or initialization, and whenever the buffer is full.

Egress (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  =======================================================================
Port              Dir  Width  Description
================  ===  =====  =======================================================================
eg_valid          out  1      One cell copy leaves in this cycle
eg_payload        out  512    Cell bytes 0 to 63, byte k in bits 8k+7:8k, unused bytes zero
eg_header         out  64     Header of this copy (see Header)
eg_crc            out  32     CRC-32 of the 64 payload bytes, as computed when the cell was stored
eg_active         out  1      High when the core is out of reset and initialized
eg_credit_valid   in   1      One credit is returned in this cycle
eg_credit_dest    in   8      Destination of the returned credit
================  ===  =====  =======================================================================

``eg_payload``, ``eg_header`` and ``eg_crc`` are zero in every cycle where ``eg_valid`` is low.
The egress has no destination field. The destination of a copy is told by its header, so you must give every destination a template of its own.

AXI4-Lite (north edge, ``axi_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ===  =====================================================
Port                                               Dir  Description
=================================================  ===  =====================================================
axi_awvalid, axi_awready, axi_awaddr[15:0]         --   write address, byte address, bits 1:0 ignored
axi_awprot[2:0]                                    in   ignored
axi_wvalid, axi_wready, axi_wdata[31:0]            --   write data
axi_wstrb[3:0]                                     in   byte enables, honoured for every register
axi_bvalid, axi_bready, axi_bresp[1:0]             --   write response, OKAY (0) or SLVERR (2)
axi_arvalid, axi_arready, axi_araddr[15:0]         --   read address, byte address, bits 1:0 ignored
axi_arprot[2:0]                                    in   ignored
axi_rvalid, axi_rready, axi_rdata[31:0]            --   read data
axi_rresp[1:0]                                     out  OKAY (0) or SLVERR (2)
=================================================  ===  =====================================================

Scan (south edge)
~~~~~~~~~~~~~~~~~

================  ===  =====  =======================================================================
Port              Dir  Width  Description
================  ===  =====  =======================================================================
scan_en           in   1      Scan shift enable, 0 in function mode
test_mode         in   1      Bypasses both reset synchronizers, 0 in function mode
scan_in           in   48     Chain inputs: bank k uses bits 8k+7:8k, the edit 39:32, the top 47:40
scan_out          out  48     Chain outputs, same assignment
================  ===  =====  =======================================================================

Ingress packets
---------------

A packet is 1 to 9,216 bytes long, sent as consecutive beats from an ``in_sop`` beat to an ``in_eop`` beat.
Every beat but the last carries 32 bytes. The last carries 32 minus ``in_empty`` bytes.
A unicast packet (``in_tag[31]`` = 0) goes to destination ``in_tag[7:0]``.
A multicast packet goes to the destinations in the copy list of group ``in_tag[7:0]``.

The packet is cut into cells of 64 bytes, two beats each, with the first beat in bytes 0 to 31.
Only the last cell can be short. Its unused bytes are zero, and its byte count is 1 to 64.
A packet of n bytes has ceil(n / 64) cells, at most 144.

The block discards malformed input and counts it:

================================================  =======================================================  ============
Case                                              Action                                                   Counter
================================================  =======================================================  ============
Beat without ``in_sop`` while no packet is open   Beat discarded                                           RUNT_BEATS
``in_tag`` bit 30 to 8 set                        Whole packet discarded                                   RX_DROPS
Packet longer than 9,216 bytes (a 289th beat)     Packet discarded, its remaining beats up to ``in_eop``   RX_DROPS
                                                  are discarded without counting
``in_sop`` while a packet is open                 Open packet discarded, the beat starts a new packet      RX_DROPS
================================================  =======================================================  ============

A beat with ``in_sop`` always starts a new packet, also in the discarded tail of an over-long packet.
A discarded packet counts once in RX_DROPS and never in RX_PACKETS, and sends no cell.
Every other packet counts in RX_PACKETS when its ``in_eop`` beat has been taken, including a packet that then gets no copy.

Cells and copies
----------------

Header
~~~~~~

================  ======  ===========================================================================
eg_header bits    Field   Value
================  ======  ===========================================================================
63:48             crc16   CRC-16 over bits 47:0 (see below)
47:24             tmpl    Bits 47:24 of the template half: bits 63:0 of the destination's template entry for the first cell of a packet, bits 127:64 for every other cell
23                last    1 on the last cell of the packet
22:16             bytes   Valid bytes in this cell, 1 to 64
15:0              seq     Low 16 bits of the destination's 32-bit sequence number
================  ======  ===========================================================================

The CRC-16 uses the polynomial 0x1021, preset 0xFFFF, over bits 47 down to 0 (most significant bit first), with no final inversion.
Each destination has a 32-bit sequence number. A copy cell carries the number as it was before the cell, and the stored number then advances by one, wrapping at 2^32.
The numbers are 0 after a core reset.

Payload CRC
~~~~~~~~~~~

``eg_crc`` is the CRC-32 of IEEE 802.3 (the zlib ``crc32``) over the 64 bytes of ``eg_payload`` in byte order 0 to 63, unused bytes zero.
The CRC is computed when the cell is stored. Every read checks it again, and a cell that fails is still sent as stored and counted in CRC_ERRORS, so your receiver discards it by its own check while credits and sequence numbers stay in step.

Copy lists
~~~~~~~~~~

Copy lists are held in two tables of 256 descriptors, A and B. Entry ``A[g]`` is the first descriptor of group g.

=========  ===========================================================================
Bits       Field
=========  ===========================================================================
9j+7:9j    destination j, for j = 0 to 5
9j+8       valid bit of destination j
61:54      index of the next descriptor
62         table of the next descriptor (0 = A, 1 = B)
63         last descriptor of the list
=========  ===========================================================================

Expansion takes destinations in descriptor order, and j = 0 to 5 within a descriptor, and stops after a descriptor with bit 63 set.
A 65th descriptor in one expansion is a list error: the expansion stops there, the copies already found are sent, and LIST_ERRORS counts once.
A destination that appears twice in a list gets two copies.
The empty descriptor is 0x8000_0000_0000_0000. After a core reset every entry of both tables holds it.

Destinations and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Each destination has a credit counter, 0 after a core reset. It rises by one for every ``eg_credit_valid`` naming it and falls by one for every copy cell sent to it.
A cell is sent only while its destination's counter is above zero.
A return that would raise a counter above CREDIT_LIMIT is dropped and counted in CREDIT_OVERFLOWS.
A return and a cell to the same destination in one cycle both take effect, so the counter is unchanged and the return is never counted as an overflow.
``eg_credit_valid`` is ignored while ``eg_active`` is low. It may be high in every cycle.

A destination receives copies only while its bit in DEST_ENABLE is 1. All destinations are disabled after a core reset.

* A multicast or unicast packet gives no copy to a destination that is disabled when its list is expanded (DISABLED_COPIES counts each).
* A copy whose destination is disabled while the copy is waiting or in progress is abandoned (DISABLED_COPIES counts it). If at least one of its cells was sent, the destination's sequence number advances by one more before its next copy, so your receiver sees a gap of one number and knows that the packet was cut short.
* A packet with no copy left after expansion is freed at once and counted in ZERO_COPY.

Disabling a destination is how you drain one that stopped returning credit. You can enable it again later.

Ordering
~~~~~~~~

Packets are ordered by their arrival (their ``in_sop`` beats).
Every destination receives its copies in that order, and the cells of one copy leave in cell order, back to back on that destination with no cell of another copy to the same destination between them.
Cells for different destinations interleave freely.
A cell is never read after its block has been reused: a block is freed only after the last copy has read its last cell, so every copy carries the data that was received.

Throughput
~~~~~~~~~~

While every destination has credit, the block takes one cell every two cycles at the ingress, which is one beat per cycle for packets of an even number of beats, and sends one copy cell per cycle at the egress.
For example, full-cell packets of 1 to 8 cells to groups of two destinations, or 64-byte packets to groups of two, run at both rates at once, at least 99% of the cycles over a long window.
A group of more than two destinations limits the ingress instead, and unicast traffic limits the egress to one cell every two cycles.
A destination without credit delays only its own copies, until the packets that wait for it fill the buffer or the queue of 16 packets.

Registers
---------

The registers are 32 bits wide at word-aligned byte addresses. Fields not listed read as 0 and ignore writes.

=======  ================  ====  ===========  ============================================================
Address  Name              Type  Reset        Description
=======  ================  ====  ===========  ============================================================
0x0000   ID                RO    0x5345_4701  Block identifier
0x0004   CONTROL           RW    0x1          Bit 0 INGRESS_ENABLE
0x0008   STATUS            mix   see below    Bit 0 CORE_RESET (W1C), bit 1 INIT_DONE, bit 2 TABLE_BUSY, bits 24:16 FREE_BLOCKS
0x000C   CREDIT_LIMIT      RW    8            Bits 5:0, 0 to 63
0x0010   DEST_ENABLE0..7   RW    0            Word w at 0x0010 + 4w, bit i enables destination 32w + i
0x0040   RX_PACKETS        RO    0            Packets received and kept
0x0044   RX_DROPS          RO    0            Packets discarded (see Ingress packets)
0x0048   RUNT_BEATS        RO    0            Beats discarded outside a packet
0x004C   ZERO_COPY         RO    0            Packets freed with no copy
0x0050   DISABLED_COPIES   RO    0            Copies not made or abandoned because the destination was disabled
0x0054   TX_CELLS          RO    0            Cells sent (cycles with ``eg_valid`` high)
0x0058   CRC_ERRORS        RO    0            Cells whose stored CRC-32 did not match on read
0x005C   CREDIT_OVERFLOWS  RO    0            Credit returns dropped at the limit
0x0060   BANK_HAZARDS      RO    0            Reads that found a write to their address still buffered
0x0064   CELL_MISMATCHES   RO    0            Cells whose payload and header did not meet at the egress register
0x0068   LIST_ERRORS       RO    0            Expansions stopped at a 65th descriptor
0x0080   TBL_CTRL          RW    0            Bits 1:0 table, bit 8 write, bit 31 BUSY (RO)
0x0084   TBL_INDEX         RW    0            Bits 7:0 entry
0x0088   TBL_DATA0..3      RW    0            Entry bits 31:0 at 0x0088 up to 127:96 at 0x0094
=======  ================  ====  ===========  ============================================================

The counters are 32 bits, wrap, and are cleared only by a core reset. BANK_HAZARDS, CELL_MISMATCHES and CRC_ERRORS stay 0 in a working block.
A counter read during traffic may trail the ports by a few cycles. At idle it is exact.

STATUS.CORE_RESET is held in the AXI4-Lite domain. It is set while the core is in reset, stays set until you write 1 to it, and is 0 after an AXI4-Lite reset that the core did not share.
After power-up it reads 1. STATUS.INIT_DONE is 1 while the core is out of reset and initialized. STATUS.TABLE_BUSY is TBL_CTRL.BUSY. STATUS.FREE_BLOCKS is the number of free blocks of four cells, 256 when the block is idle.

Writes to read-only registers and fields are ignored and answered OKAY. An address not in the table answers SLVERR, and a read of it returns 0.
The bytes of a write not enabled by ``axi_wstrb`` keep their value.

Table access
~~~~~~~~~~~~

The tables are reached through a window. To write an entry, set TBL_INDEX and TBL_DATA0..3, then write TBL_CTRL with the table and bit 8 set.
To read one, set TBL_INDEX and write TBL_CTRL with bit 8 clear. TBL_DATA0..3 hold the entry when BUSY has cleared.
Every write to TBL_CTRL starts an access.

=====  ================  =====================  ========================================================
Table  Name              Index                  Data
=====  ================  =====================  ========================================================
0      Copy list A       group (first entry)    bits 63:0 (DATA0, DATA1); DATA2 and DATA3 read as 0
1      Copy list B       descriptor             bits 63:0, as for table A
2      Template          destination            bits 127:0: first-cell template in 63:0, other cells in 127:64
3      Sequence number   destination            bits 31:0, the number that the next cell will carry; DATA1 to DATA3 read as 0
=====  ================  =====================  ========================================================

BUSY is set from the write to TBL_CTRL until the access completes. While it is set, a write to TBL_CTRL, TBL_INDEX or TBL_DATA0..3 answers SLVERR and changes nothing. Reads are answered normally.
A template or sequence-number access completes within 8 ``axi_clk`` cycles after the write response of its TBL_CTRL write, whatever the traffic, because it is given a cycle with no copy issue at most two cycles after it is requested.
A copy-list access is given a cycle with no lookup once the expansion in progress has finished, and then completes within the same 8 ``axi_clk`` cycles.
Templates keep their contents through a core reset and are undefined at power-up, so you must write the template of every destination that you enable.

AXI4-Lite protocol
~~~~~~~~~~~~~~~~~~

The port serves one access at a time.
A write is taken when both ``axi_awvalid`` and ``axi_wvalid`` are high, and ``axi_awready`` and ``axi_wready`` are high together for one cycle.
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while an access is outstanding (until its response has been taken), while either domain is in reset, and during initialization.
While the core is active, every access is answered within 16 ``axi_clk`` cycles after it is taken.

Requests that meet
------------------

Where two requests meet on one register, table entry, destination or block, the outcome is as follows.

===========================================================  =====================================================================
Requests                                                     Outcome
===========================================================  =====================================================================
A write and a read offered in the same cycle                 The write is taken first. The read is taken after the write's response and returns the written value. A write is offered when ``axi_awvalid`` and ``axi_wvalid`` are both high.
Template write against cells to that destination             The write takes effect between two issues. Cells issued before it carry the old template, cells issued after carry the new one, so a copy can change template between its cells.
Sequence-number write against cells to that destination      The write takes effect between two issues. Cells issued after it count from the written value, cells issued before continue the old count.
Sequence-number read against cells to that destination       It returns the number that the next cell issued after the read will carry.
Copy-list write against packets to that group                Each packet's expansion sees either the old or the new descriptor, never a mixture. Packets that arrive after BUSY has cleared see the new one.
DEST_ENABLE write against packets to that destination        Copies expanded after the write follow the new bit. A copy already active when its destination is disabled is abandoned.
CREDIT_LIMIT write against credit returns                    Returns after the write are checked against the new limit. A counter above a lowered limit keeps its value.
Credit return and cell to one destination in one cycle       Both take effect.
Two copies to one destination                                The second starts after the last cell of the first.
A copy reading a block against the block's reuse             The block is freed only after the last read of its last copy. A cell is never read after its block is reused.
A copy reading a cell that is still being written            Not possible: a packet is scheduled only when all its cells are in the SRAMs. BANK_HAZARDS counts any violation.
Access to a busy table window                                SLVERR, nothing changes (see Table access).
Order of cells of different destinations                     Free.
===========================================================  =====================================================================

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` returns every core register to its reset value.
Credit counters are 0, every destination is disabled, the counters are 0, CONTROL and CREDIT_LIMIT hold their reset values, and every block is free.
Packets in the block and cells on their way to the egress are lost, and ``in_ready``, the AXI4-Lite readies and ``eg_active`` fall.
An ingress packet that was open is lost as well, so the next beat you send must carry ``in_sop``.
``eg_valid`` can be high in the first two cycles after ``eg_active`` falls and is low from then on until ``eg_active`` rises.
After ``rst_n`` rises the block writes the empty descriptor to all 512 copy-list entries and 0 to every sequence number, one entry per cycle.
Then ``eg_active``, ``in_ready`` and the AXI4-Lite readies rise, within 300 cycles after ``rst_n`` rises. Templates keep their contents.

An AXI4-Lite access that was taken and not yet answered when the core enters reset is answered with SLVERR (read data 0), without waiting for the core.
No access is taken again until initialization is done. STATUS.CORE_RESET reads 1 from then on, until you clear it.
A template write that is answered with SLVERR this way may or may not have been done.
A template write still BUSY when the core enters reset may or may not be done.
An access taken before the readies fall is answered with SLVERR (read data 0) and has no effect.

AXI4-Lite reset alone
~~~~~~~~~~~~~~~~~~~~~

``axi_rst_n`` resets only the AXI4-Lite engine and STATUS.CORE_RESET. Traffic, configuration, tables and counters are untouched.
An access that was outstanding is aborted and gets no response. A write that was taken is done exactly once or not at all, and never done again after the reset.
The core's answer to an aborted access is dropped, so it never reaches a later access.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer before its ready is high. A beat, an access or a credit that you offer in the first cycle after a reset ends is held by its handshake.
A beat or an access is taken in the first cycle where its ready is high and is then handled normally.
A credit return is accepted from the first cycle where ``eg_active`` is high and is ignored before it.

Partition ports
---------------

The partitions are hardened separately and joined in ``seg_top``.
Every partition input is registered next to its pin, and ``rst_n`` of a partition is a synchronous, active-low input driven from a register of the top.
Both partitions have ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``.

seg_bank (u_bank0 to u_bank3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  =========================================================================
Port            Dir  Width  Description
==============  ===  =====  =========================================================================
wr_valid        in   1      Write one cell at ``wr_addr``
wr_addr         in   8      Block address
wr_data         in   512    Cell payload, byte k in bits 8k+7:8k
wr_crc          in   32     CRC-32 of the payload
wr_bytes        in   7      Valid bytes, 1 to 64
wr_last         in   1      Last cell of its packet
wr_done         out  1      One pulse for each cell written into the SRAMs, in write order
rd_valid        in   1      Read the cell at ``rd_addr``
rd_addr         in   8      Block address
rsp_valid       out  1      Read response, exactly five cycles after ``rd_valid``
rsp_data        out  512    Payload read
rsp_crc         out  32     Stored CRC-32
rsp_bytes       out  7      Stored byte count
rsp_last        out  1      Stored last flag
rsp_error       out  1      CRC-32 of ``rsp_data`` differs from ``rsp_crc``
rd_hazard       out  1      A read found a write to its address still buffered
==============  ===  =====  =========================================================================

All ``rsp_*`` outputs are zero while ``rsp_valid`` is low.
Reads never wait. A write waits in the input register and a buffer of ``WRITE_BUFFER_DEPTH`` entries (1 to 3, 3 as built) for a cycle without a read.
The top keeps at most ``WRITE_BUFFER_DEPTH`` + 1 writes outstanding in a bank.

seg_edit (u_edit)
~~~~~~~~~~~~~~~~~

==============  ===  =====  =========================================================================
Port            Dir  Width  Description
==============  ===  =====  =========================================================================
hq_valid        in   1      Header request for one copy cell
hq_dest         in   8      Destination
hq_first        in   1      First cell of the packet (selects the template half)
hq_last         in   1      Last cell of the packet
hq_bytes        in   7      Valid bytes
hq_skip         in   1      Advance the destination's sequence number with no header
hdr_valid       out  1      Header, exactly five cycles after a request without ``hq_skip``
hdr_data        out  64     Header (see Header), zero while ``hdr_valid`` is low
cl_req_valid    in   1      Copy-list lookup
cl_req_index    in   9      Bit 8 table (0 = A), bits 7:0 entry
cl_rsp_valid    out  1      Descriptor, exactly four cycles after the lookup
cl_rsp_data     out  64     Descriptor, zero while ``cl_rsp_valid`` is low
cfg_valid       in   1      Table access
cfg_write       in   1      1 write, 0 read
cfg_table       in   2      Table, as in TBL_CTRL
cfg_index       in   8      Entry
cfg_wdata       in   128    Write data
cfg_rsp_valid   out  1      Access done, exactly five cycles after ``cfg_valid``
cfg_rdata       out  128    Read data, zero for a write
cfg_ready       out  1      Initialization after reset is done
==============  ===  =====  =========================================================================

``hq_valid`` and ``cfg_valid`` are never high in the same cycle, and ``cl_req_valid`` is never high in the same cycle as a copy-list access on ``cfg_*``.
A sequence-number access travels the same pipeline as the header requests, so a read returns, and a write replaces, the number as it stands after every earlier request.
The requests issued in the two cycles before a request to the same destination are bypassed, so back-to-back cells to one destination, or to two destinations that share a register-file word, count correctly.

Integration notes
=================

These notes are for you if you connect Hypostyle-SEG to the packet processor, the fabric adapter and the clock and reset sources of the chip.
The ports and registers are in the interface document (Hypostyle-SEG interface).

Clocks
------

``clk`` runs at 1.0625 GHz (941.18 ps).
``axi_clk`` must be ``clk`` divided by two from the same source, with its rising edges aligned with every other rising edge of ``clk``.
Every path between the two domains is timed as a path between related clocks, and the block has no synchronizer between them, so the two clocks must never come from separate sources.
In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` and ``axi_rst_n`` may be asserted asynchronously and independently. Each is sampled by two flip-flops on its own clock.
Hold each low for at least three cycles of its own clock, and assert both at power-up.
``test_mode`` bypasses both synchronizers and must be 0 in function mode, as must ``scan_en``.

After a core reset, software finds STATUS.CORE_RESET set. It then clears the bit and programs CREDIT_LIMIT, the copy lists and DEST_ENABLE again.
Templates survive a core reset, but sequence numbers restart at 0.

Fabric adapter
--------------

The receive side of the fabric adapter must be reset with ``rst_n``. Cells in flight are lost in a core reset, and the adapter must forget the cells and credits that it holds, because the block's credit counters restart at 0.
The adapter returns credits only while ``eg_active`` is high. Returns while it is low are ignored.

The initial credits are returned by the adapter after ``eg_active`` rises: CREDIT_LIMIT credits for each destination, one return per cycle at most.
Use the limit that software programs (8 after reset). If software raises CREDIT_LIMIT later, the adapter may return the difference.
After that, the adapter returns one credit for every cell that it has passed on, so that a destination never holds more cells than CREDIT_LIMIT.

A credit return that would exceed CREDIT_LIMIT is dropped and counted in CREDIT_OVERFLOWS, so a non-zero count points to an adapter that lost step with the block.

To sustain one cell per cycle on a destination that gets every other cell, the limit must cover the credit loop: about six cycles from issue to ``eg_valid``, the adapter's own delay, and four cycles from the ``clk`` edge that samples ``eg_credit_valid`` to the next issue.
With an adapter delay of 8 cycles, a limit of 16 is enough and the highest limit, 63, leaves room for much longer delays.

Packet processor
----------------

Send packets of 1 to 9,216 bytes with the reserved tag bits 30:8 at 0, and start every packet with ``in_sop``.
The block can hold ``in_ready`` low for many cycles while the buffer or the packet queue is full, for example while a destination has no credit.

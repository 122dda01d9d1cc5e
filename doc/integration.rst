Sunbird-CEQ integration notes
=============================

``ceq_top`` is a hard block for the demodulator's top level. It takes the
sample stream on its west edge, exchanges bodies, taps and subcarrier pairs
with the shared transform engine across its north edge, and sends equalized
symbols to the demapper on its east edge. The ports and registers are
specified in the interface document (Sunbird-CEQ interface). These notes give
what the chip team needs around them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - 115 MHz core clock. The block's own tree starts at the port, so the
       top should treat the port as the clock's sink.
   * - ``apb_pclk``
     - 50 MHz bus clock, asynchronous to ``clk``. The block holds its own
       synchronizers, so no relation between the clocks is needed.
   * - ``rst_n``, ``apb_presetn``
     - Asserted asynchronously and released inside the block through its
       own synchronizers. Both must be asserted together at power-on, because
       the far end of each register crossing is cleared by the other
       domain's reset. Afterwards each may be asserted alone, with the
       outcome given in the interface document.

The port budgets (samples 3.5 ns, transform link 5.65 ns, demapper 3.9 ns, APB
10 ns, each way) count from the mean clock arrival at the block's port
registers, so the top must deliver its data against the same reference.

Transform engine
----------------

The engine is shared by three clients and may hold ``tfm_req_ready`` low for
up to 6,600 cycles before a body of this block without loss. That is one
other client's 3,780-sample transform and about 2,800 cycles more, not two,
so the engine's arbitration must start this block's body within it. A longer
hold-off marks the stale head of the body with ``tfm_req_kind = 2`` and sets
``STATUS.STREAM_LATE``, so the engine can drop that body. The engine answers
each body with 3,780 pairs in any rhythm, because the equalizer has no notion
of frames.

After every reset of the core, power-on included, the block's first request
word is a restart (``tfm_req_kind = 3``). The engine must drop this client's
partial body and any results it still owes on it, because the core may have
been reset in the middle of a body. The block drops response pairs until one
with index 0 arrives.

Physical view
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Supply pins
     - ``VDD`` and ``VSS`` as TopMetal1 straps over the whole block
   * - Layers used
     - Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid.
       TopMetal2 is free for the chip.
   * - Pins
     - samples, APB, clock, reset and scan on the west edge, the transform
       link on the north edge over the centre column, the demapper on the
       east edge
   * - Memories
     - nine ``RM_IHPSG13_1P_512x64_c2_bm_bist``, BIST ports tied off inside
       the block

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 6 on
``clk`` and chain 7 on ``apb_pclk``. In shift mode both ``scan_mode`` and
``scan_en`` are high, every clock gate is forced on and the reset
synchronizers are bypassed, so ``rst_n`` and ``apb_presetn`` act directly.
The tester holds both resets high (inactive) while it shifts: a reset edge
then reaches the registers without a synchronizer, and the shift timing
(``constraints/shift.sdc``) holds both ports at 1. In functional operation
``scan_mode`` and ``scan_en`` must be tied low.

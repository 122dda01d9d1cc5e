Clock tree trials (cts_3)
=========================

The clock tree of ``route_10`` (commit ``fa46771``) was built again from its
placed database (``3_place.odb``) in three variants, each with only the fanout
split after it, and ``scripts/clock_report.tcl`` was run on each at the slow
and fast corners with placement parasitics. The report then counted the SRAM
clock pins among the registers as well, so its skew of all sinks included the
SRAMs. It now leaves them out and checks their lead on its own. The figures
below are over the registers.

.. list-table:: ``clk`` at the slow corner (fast corner in brackets)
   :header-rows: 1

   * - Variant
     - Tree cells
     - Mean insertion (ns)
     - Register skew (ns)
   * - root buffers every 100 um, clock gates where the placer put them
       (the flow before this record)
     - 3,351
     - 3.58
     - 0.857 over all sinks, with the fault of the SRAM lead below; not
       measured over the registers alone
   * - clock gates moved to the centroid of their sinks (268 um on
       average), 100 um
     - 3,380
     - 3.58 (1.86)
     - 0.61 (0.44)
   * - root buffers every 200 um
     - 3,044
     - 3.11 (1.65)
     - 0.68 (0.43)
   * - both
     - 3,044
     - 3.11 (1.65)
     - 0.68 (0.43)

The flow now builds with root buffers every 200 um, for 0.47 ns less
insertion and 9% fewer tree cells at the same skew. Moving the clock gates
gained nothing at 200 um and was left out.

Grouping the registers of the 200 um tree by the clock gate above them shows
where the skew comes from::

   u_merge/u_pipe_gate/u_icg                        677 sinks  2.787 - 2.993  mean 2.940
   clk (no gate)                                   1331 sinks  2.797 - 3.251  mean 2.962
   u_correlator/u_lane[2].u_lane/u_clock_gate      96 sinks  2.993 - 3.013  mean 3.001
   ...
   u_correlator/u_lane[7].u_lane/u_clock_gate      96 sinks  3.423 - 3.466  mean 3.441

Each gated group spreads by 0.2 ns at most, but the group means lie 0.5 ns
apart, and the ungated registers spread by 0.45 ns. The builder balances the
subtrees behind the 135 gates only coarsely.

A trial balance put a delay cell (a buffer, or a delay gate for larger
steps) in front of every leaf driver whose registers arrived more than
0.05 ns before the mean that 95% of the registers reach, and repeated that
four times. The cells overshot, the target rose with them at each pass, and
after 5,533 cells the registers spread from 3.55 to 4.43 ns, against 2.79 to
3.47 ns before. The trial took 17 minutes and is not in the flow. A balance
at the level of the clock gates, with the delay of each step measured first,
is the next thing to try. The skew target of about 0.3 ns is not met, and
``clock_balance`` stays open.

SRAM clock lead
---------------

``route_10`` took delay buffers out of each SRAM's clock chain until the SRAM
led the registers in its pin band by 0.3 ns. Where a delay buffer of that
chain also drove cells, all its loads moved up with the SRAM, so some of
those registers became early too, and the skew over all sinks read 0.857 ns
at the slow corner after the tree repair of ``route_10``. The flow now takes a
buffer out only where it serves macros alone, and otherwise moves the SRAM
clock pin by itself to the buffer's input. On the 200 um tree that gives
leads of 0.33 to 0.44 ns at the slow corner, with the register skew unchanged
at 0.678 ns::

   pass: u_framebuf/u_fb[0].u_sram/u_macro/A_CLK leads its 58 pin-band registers by 0.347 ns
   pass: u_merge/u_hist[0].u_sram/u_macro/A_CLK leads its 128 pin-band registers by 0.387 ns
   FAIL: clk skew 0.678 ns over the registers exceeds 0.300 ns

The lead check of ``make clock-report`` (at least 0.25 ns at the slow
corner) fails on the builder's own tree, where every SRAM lags its pin band
by up to 0.17 ns (``u_merge/u_hist[0]``: -0.173 ns).

Not checked: the typical corner, and any of these trees after routing.

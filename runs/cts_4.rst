Clock group balance (cts_4)
===========================

The tree of ``route_16`` had a register skew of 0.755 ns at the slow corner
with placement parasitics. Grouped by the clock gate above them, the
registers arrived between 2.856 ns (``u_framebuf/g_channel[1]``) and
3.573 ns (``u_correlator/u_lane[8]``), while no group spread by more than
0.2 ns. The latest gates sat behind a chain of six delay buffers that the
builder had put in to match the deeper gated subtrees, and lanes 7 to 19 of
the correlator shared that chain::

   u_correlator/u_lane[8].u_lane/u_clock_gate/u_icg/CLK 2.813
     clkbuf_leaf_2_clk    sg13g2_buf_16  fo 4  out 2.811
     delaybuf_135_clk     sg13g2_buf_16  fo 2  out 2.674
     delaybuf_137_clk     sg13g2_buf_16  fo 2  out 2.542
     delaybuf_136_clk     sg13g2_buf_16  fo 1  out 2.416
     delaybuf_140_clk     sg13g2_buf_16  fo 4  out 2.147
   u_correlator/u_lane[16].u_lane/u_clock_gate/u_icg/CLK 2.220
     clkbuf_leaf_54_clk   sg13g2_buf_16  fo 3  out 2.140

The 1,550 ungated registers spread from 3.02 to 3.47 ns, the earliest of them
hung on upper nets of the tree between its buffers.

The tree stage now runs ``balance_clock_groups`` (``flow/balance.tcl``)
after the SRAM clock step and before the timing repair. It fixes the target
at the median register's group mean (3.255 ns here) and in each pass moves
every group by one step: a delay cell ahead of an early gate, sized from the
delays measured on this tree, or the clock pin of a late gate moved up its
buffer chain to the first net with fewer than eight loads. The gates and the
ungated leaf nets come first, then every leaf net. A trial that also delayed
the SRAM clocks to a lead of 0.3 ns left a hold miss of 0.068 ns at
``u_merge/u_hist[1]`` ``A_DIN[63]`` before repair, so the SRAM clocks are
left alone.

Two faults turned up on the way. In the flow's session, which defines the
slow and fast corners, ``get_property`` gives the fast early and the slow
late arrival (1.485 and 2.954 ns at the ``u_lane[8]`` gate, against 2.673
and 2.954 ns at slow alone). The balance reads the paths of the slow corner
instead, but ``early_sram_clocks`` still takes the mixed mean, so its lead of
0.3 ns is not a slow-corner figure. And ``scripts/clock_report.tcl`` walked
the tree through buffers and inverters only, so the SRAM clock pins behind a
delay cell dropped out of the lead check without a failure. It now walks
through delay cells as well.

Each column below is the tree stage run from ``route_16``'s placed database,
the first with the hook as it was, the others with the balance. Run alone on
the finished tree of ``route_16``, without the repair after it, the balance
gave the same skew and took the plain STA from -0.574 to -0.583 ns of setup
at slow and from +0.044 to -0.065 ns of hold at fast, which the repair then
mends.

.. list-table:: Tree stage of ``route_16``'s placement, ``clk`` over the registers, placement parasitics
   :header-rows: 1

   * - Figure
     - Without balance
     - Balance
     - Balance, enable slack kept
   * - skew at slow / typ / fast (ns)
     - 0.755 / 0.470 / 0.349
     - 0.294 / 0.274 / 0.254
     - 0.294 / 0.274 / 0.254
   * - mean insertion at slow / typ / fast (ns)
     - 3.263 / 2.285 / 1.728
     - 3.257 / 2.282 / 1.725
     - 3.260 / 2.284 / 1.727
   * - SRAM lead over the pin band at slow (ns)
     - 0.425 to 0.679
     - 0.435 to 0.912
     - 0.435 to 0.912
   * - SRAM lead at fast (ns)
     - 0.189 to 0.279
     - 0.200 to 0.400
     - 0.200 to 0.400
   * - balance cells, gates moved up, buffers removed
     -
     - 97, 82, 21
     - 97, 67, 17
   * - tree cells (buffers, delay cells, inverters)
     - 3,746
     - 3,822
     - 3,826
   * - largest fanout of a clock net
     - 8
     -
     - 8
   * - stage's own report: setup WNS / TNS, hold WNS (ns)
     - -0.09 / -0.11, +0.05
     - -0.13 / -0.57, +0.05
     - -0.12 / -0.19, +0.05
   * - setup WNS / TNS at slow, plain STA (ns)
     - -0.161 / -0.387
     - -0.187 / -1.269
     - -0.163 / -0.418
   * - hold WNS at slow / fast, plain STA (ns)
     - +0.074 / +0.044
     - +0.140 / +0.038
     - +0.140 / +0.038
   * - hold repair: first WNS / TNS (ns), buffers
     - -0.450 / -40.7, 912
     - -0.200 / -15.1, 773
     - -0.200 / -15.1, 774
   * - run time of the stage's hook (s)
     - 1,949, thread count not recorded
     - 2,641 on two threads, 309 in the balance
     - 2,006 on two threads, 249 in the balance

The plain STA reads the functional constraints at one corner with
``scan_en`` left free, as the flow does. The balance of the last column
printed::

   Clock balance clk gate pass 0: 538 groups, registers 2.842 to 3.598 ns, mean 3.263 ns, target 3.255 ns
   Clock balance clk leaf pass 5: 2179 groups, registers 3.156 to 3.450 ns, mean 3.259 ns, target 3.255 ns
   Clock balance clk: 97 cells inserted, 67 gates moved up, 17 buffers removed, 249 s
   Clock balance clk: sg13g2_buf_1 pin 24 times, 0.088 to 0.124 ns
   Clock balance clk: sg13g2_buf_2 buffer 17 times, 0.095 to 0.142 ns
   Clock balance clk: sg13g2_dlygate4sd1_1 pin 9 times, 0.211 to 0.215 ns

Without the enable check, the setup misses after the stage's repair were the
enables of the kept-tap clock gates (``u_merge/g_kept[6]`` at -0.187 ns, 14
endpoints against 7), because a gate moved up its chain gets its clock
earlier and its enable the less time. With the check, 15 gates stayed where
they were and the skew was the same. The last 0.03 ns of setup and 0.08 ns of
TNS against the tree without balance were not traced further.

Not checked: global and detailed routing of this tree, routed parasitics,
the ``shift`` mode and the sign-off timing. The lower skew at the typical
and fast corners was not aimed at. The 17 buffers that take the ungated
registers off the upper nets of the tree drive registers up to 258 um apart.

``scripts/clock_report.tcl`` now also fails when the macros it finds on the
``clk`` tree are fewer than the block's. On a copy of ``route_18``'s tree
database with the clock pin of ``u_hist[1]`` disconnected it failed ("8
macro clock pins found on the clk tree, against 9 macros in the block"), and
it passes on the unchanged database (register skew 0.759 ns at slow, without
the balance).

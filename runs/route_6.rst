Full flow with the slew and hold changes (route_6)
==================================================

``route_6`` is ``make final`` from a clean build folder on commit
``27c87db`` (RTL as frozen at ``1f1dfc3``), on 8 threads. It stopped at the
end of global routing, so it has no routed database and no sign-off run.

Changes against ``route_5``
---------------------------

Each answers a miss of ``signoff_1`` (``runs/signoff_1.rst``).

* Setup repair removes no buffer (``SKIP_BUFFER_REMOVAL``). In ``route_5``
  it had removed 24, which left the long two-pin nets on small cells that
  broke the slew limit after routing, and buffers with 9 to 13 loads.
* Slew and capacitance are repaired with 20% margin at every stage, and the
  global-route stage gives Metal2 to Metal5 1.2 times the platform's
  capacitance (``flow/grt.tcl``). On ``route_5`` the sign-off extraction at
  the slow corner gave nets over 100 fF a median of 1.19 to 1.27 times the
  capacitance that the global-route estimate gives them, and up to 1.9 times
  in the tail. The placement estimate was close (median 1.03 to 1.11).
* Hold margin 0.1 ns at the tree and 0.03 ns at global route. The flow's
  copy of the constraints asks 0.2 ns more hold of the scan inputs and
  0.15 ns more of the SRAM inputs, where ``signoff_1`` found the hold misses.
* Clock buffers over the fanout limit of 8 are cloned at their level
  (``flow/cts.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route_5``
     - ``route_6``
   * - Buffers from the placement repair
     - 7,531 in 1,235 nets (+2.5%)
     - 7,733 in 1,322 nets (+2.6%)
   * - Setup after placement (ideal clocks)
     - -0.39 ns
     - -0.11 ns
   * - After the tree: setup, hold
     - +0.11, +0.05 ns
     - -0.14, +0.10 ns
   * - Delay cells after the tree
     - 1,035
     - 1,847
   * - Clock buffers over the fanout limit
     - 2 (16 loads each)
     - 0 (the two were split)
   * - First global route
     - 0 overflow
     - 0 overflow
   * - Global-route repair: slew, capacitance misses
     - 3 slew
     - 13 slew, 10 capacitance
   * - Global-route setup repair
     - -0.863 to +0.004 ns
     - -1.474 to +0.002 ns
   * - Global-route hold repair
     - -0.360 to +0.001 ns
     - -0.158 to -0.067 ns, margin 0.03 not reached
   * - Global route after the repairs
     - 0 overflow
     - overflow (GRT-0116), stopped

The setup figure at global route is worse than in ``route_5`` because the
layer capacitance is scaled. The setup repair met it in about 13 minutes. The hold
repair then ran 50 rounds for about 53 minutes and ended at -0.067 ns at
``u_merge/u_hist[1].u_sram/u_macro/A_DIN[45]``, which includes the 0.15 ns
that the flow adds at the SRAMs (``RSZ-0064``)::

   final |       4 |       0 |            0 |    +0.0% |  -0.044 |  -0.044 | u_capture/write_data[47]$_DFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Took 3985 seconds: repair_timing -setup_margin 0 -hold_margin 0.03 -repair_tns 100 -skip_buffer_removal -verbose
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route after the repairs ended with overflow. The stage wrote
no congestion report and no database for it, so where it overflowed is not
known. During the first route, the report at the fifth extra round
(``congestion-5.rpt``) showed its last overflow of 1 at the west mouth of the
history channel, below ``u_hist[1]``, and that round went on to 0.

Next runs
---------

The tree's hold repair added 812 more delay cells than in ``route_5``. Of
those that lead to an SRAM input, there were 129 against 87, so most of the
increase came from the wider margin everywhere (0.1 against 0.05 ns), on
short paths such as scan links. Two runs followed, each stopped the same way:

.. list-table::
   :header-rows: 1

   * - Run
     - Change against ``route_6``
     - Delay cells from the tree's repair
     - Global-route hold repair
     - End
   * - ``route_7`` (``d47dfe6``, on the placement of ``route_6``)
     - 0.1 ns more at the SRAM inputs instead of 0.15
     - 1,261 inserted
     - 106 minutes, stalled at ``u_hist[1]`` ``A_DIN[43]`` near -0.04 ns
     - overflow after the repairs (GRT-0116)
   * - ``route_8`` (``165e375``, clean folder)
     - also the tree's margin back to 0.05 ns
     - 624 inserted
     - 94 minutes, stalled at ``u_hist[1]`` ``A_DIN[49]`` at -0.028 ns
     - overflow after the repairs (GRT-0116)

In all three the first global route had no overflow, the setup repair met
its target, and the hold repair then spent over an hour at the data inputs
of ``u_hist[1]`` without reaching the margin that the flow adds there. In
``route_5``, with no margin at the SRAMs, the same repair ended at
+0.001 ns and the route after it had no overflow. The repair's stall and
the overflow go together in these runs, but the overflow's place was not
recorded, so the link is not shown. ``route_9`` (commit ``f4b403d``, clean
folder) drops the extra SRAM margin and keeps the rest. Its tree repair added
630 delay cells (setup -0.14 ns, hold +0.05 ns after it), its first global
route had no overflow, and the setup repair took -1.480 ns to +0.004 ns. Its
hold repair started at -0.278 ns (``u_hist[0]`` ``A_DIN[61]``, as in
``route_5``). Taken up again from its tree database in a later session, the
same repair reached -0.006 ns at ``u_hist[1]`` ``A_DIN[32]`` after 30 rounds
and stayed there for 50 more rounds and about 50 minutes, adding 24 buffers
that did not move the endpoint, and the run was stopped::

          0 |       0 |       0 |            0 |    +0.0% |  -0.278 |  -1.178 | u_merge/u_hist[0].u_sram/u_macro/A_DIN[61]
         30 |       2 |       1 |            0 |    +0.0% |  -0.006 |  -0.011 | u_merge/u_hist[1].u_sram/u_macro/A_DIN[32]
         80 |       3 |      25 |            0 |    +0.0% |  -0.006 |  -0.011 | u_merge/u_hist[1].u_sram/u_macro/A_DIN[32]

So the stall does not come from the extra margin alone. The history write
registers that drive these pins are now held beside their pins (``route_10``).

One of the stalled paths was timed on the tree of ``route_8`` with a fresh
global route and its parasitics, in the flow's constraints::

   u_merge/hist_write_data[113]$_DFF_P_/Q   fanout 2, 0.15 pF
   zone_buffer_383/X (sg13g2_buf_4)        0.10 pF to the pin
   u_merge/u_hist[1].u_sram/u_macro/A_DIN[49]
   hold  -0.05 ns at fast (0.15 ns clock uncertainty, 0.28 ns library hold time)
   setup +7.90 ns at slow

Setup does not bound the repair there. The SRAM's data inputs have a slew
limit of their own (0.6 ns at slow), which a delay cell driving 0.1 pF of
wire would break, and that may be what stops the repair. This was not
checked.

Not checked: the stage that overflows writes neither its congestion report
nor its database, and the flow variable that keeps a failed stage's database
(``GENERATE_ARTIFACTS_ON_FAILURE``) covers only the first route, so the
overflow could not be looked at.

Runs
====

Each run that decided something has a record here. Slack is at the slow
corner (1.08 V, 125 C) with 5% derate and 260 ps of setup uncertainty.
Placement figures use ideal clocks and placement parasitics, later stages the
built tree. Area is the standard-cell area (no fill) and utilization is as
OpenROAD reports it, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2), utilization
   * - ``trial_synthesis``
     - synthesis, 32 and 24 lanes
     - not timed
     -
     -
     -
     -
     - 0.952 at 32 lanes, 0.934 at 24
   * - ``place_1`` (``place.rst``)
     - detailed placement, no timing repair
     - -5.07
     - -1,090
     - not timed
     - not routed
     - not routed
     - 1.10, 52.2%
   * - ``cts_1`` (``cts_1.rst``)
     - clock tree, global route stopped
     - -0.23
     - -0.68
     - +0.05
     - not finished
     - not routed
     - about 1.12
   * - ``place_2`` (``place.rst``)
     - detailed placement with setup repair
     - -0.045
     - -0.05
     - not timed
     - not routed
     - not routed
     - 1.16, 52.2%
   * - ``place_3`` (``place.rst``)
     - detailed placement with setup repair
     - -0.29
     - -1.30
     - not timed
     - not routed
     - not routed
     - 1.16, 52.23%
   * - ``route_1`` (``route_1.rst``)
     - global route of ``place_3`` alone
     -
     -
     -
     - 8,406 (6,318 gcells with no capacity, over the macro stacks)
     - not routed
     - 1.16, 52.23%
   * - ``cts_2`` (``cts_2.rst``)
     - clock tree with setup and hold repair
     - +0.02
     - 0.00
     - +0.05
     - not finished
     - not routed
     - 1.30, 55%
   * - ``place_4``, ``cts_3``, ``route_2`` (``route_2.rst``)
     - clock tree; global route of the placed database alone
     - +0.01
     - 0.00
     - +0.05
     - 6,287 (over the west stack)
     - not routed
     - about 1.31, 52% before 832 hold buffers
   * - ``place_5``, ``cts_4`` (``place_5.rst``)
     - clock tree; global route of the placed database alone
     - +0.01
     - 0.00
     - +0.05
     - 27 (history channel mouth)
     - not routed
     - about 1.31, 52% before 647 hold buffers
   * - ``place_6``, ``cts_5``, ``route_3`` (``place_6.rst``)
     - clock tree; global route with repair
     - +0.003 after global-route repair
     - 0.00
     - -0.020 against the 0.05 ns margin, repair stuck
     - 0
     - not routed
     - about 1.32, 52% before 598 hold buffers
   * - ``place_7`` (CI on commit ``a9577e9``)
     - detailed placement with setup repair
     - not recorded
     -
     - not timed
     - not routed
     - not routed
     - 1.17, 49.58%
   * - ``logic_1`` (``logic_1.rst``)
     - function and logic checks of the sign-off command on ``cts_5``
     -
     -
     -
     -
     -
     -
   * - ``route_4`` (``route_4.rst``)
     - detailed routing with antenna repair, hold margin 0 in routing
     - +0.003 after global-route repair
     - 0.00
     - +0.001 after global-route repair
     - 0
     - 0 after the first detailed route
     - about 1.32

   * - ``route_5`` (``route_5.rst``)
     - GDS from a clean build folder, commit ``278d982``
     - +0.004 after global-route repair; -0.80 in the flow's final report
     - 0.00 after global-route repair
     - +0.001 after global-route repair; 21 misses in the flow's final report
     - 0
     - 0 after seven rounds and three antenna rounds, 2 antenna nets left
     - 1.331, 52.76% of the routed core
   * - ``signoff_1``, ``power_1`` (``signoff_1.rst``)
     - whole sign-off run on ``route_5``, both modes, three corners; not ended (DRC decks running at the landing)
     - -1.584 (func, slow)
     - 8.9 in 24 endpoints (func, slow)
     - -0.178 (func, slow), -0.123 (fast)
     - 0
     - LVS passes; DRC not ended (2,844 NW.b1 in the well deck)
     - 1.331
   * - ``eco_1`` (``eco_1.rst``)
     - timing ECO on ``route_5``, stopped in its detailed route
     -
     -
     -
     -
     - 601,903 after the first pass, stopped
     -
   * - ``timing_1`` (``signoff_1.rst``)
     - timing groups on ``route_5`` with both resets held in shift
     - -1.584 (func, slow)
     - 8.9 in 24 endpoints (func, slow)
     - -0.123 (fast, both modes)
     -
     -
     -
   * - ``route_6`` (``route_6.rst``)
     - global route from a clean build folder, commit ``27c87db``; stopped with overflow after the global-route repairs
     - -0.14 after the tree; +0.002 after global-route repair
     - -0.27 after the tree
     - -0.067 after global-route repair, against its 0.03 ns margin and 0.15 ns more at the SRAMs
     - 0 in the first route, overflow after the repairs (GRT-0116)
     - not routed
     - 1.315, 52% after the tree (1,847 delay cells)
   * - ``signoff_2`` (``signoff_3.rst``)
     - whole sign-off run on ``route_5`` with the extra DRC decks; not ended (two extra decks running)
     - as ``signoff_3``
     -
     -
     -
     - extra decks 1, 2, 3 and 5 clean
     -
   * - ``signoff_3`` (``signoff_3.rst``)
     - whole sign-off run on ``route_5``, both modes, three corners; ``SIGNOFF FAIL``, every failing item listed except a pending row that the run itself made stale
     - -1.584 (func, slow)
     - 8.9 in 24 endpoints (func, slow)
     - -0.178 (slow), -0.123 (fast), both modes
     - 0
     - LVS passes; front and back decks clean; 780 NW.b1 at the SRAM stand-ins (a fault of the command); ``make wells`` on the flow's GDS: no marker
     - 1.331
   * - ``eco_2`` (``eco_2.rst``)
     - timing ECO on ``route_5`` with the wires kept through extraction; report and GDS steps not run
     - -0.51 (scan-enable pins, timed only by the flow's constraints)
     - -31.79
     - -0.01
     -
     - 0 after the ECO's route and one antenna round; 1 net over the antenna ratio
     -
   * - ``route_7``, ``route_8`` (``route_6.rst``)
     - global route with 0.1 ns more hold at the SRAM inputs, and also the tree's margin at 0.05 ns in ``route_8``; both stopped with overflow after the global-route repairs
     - +0.002 after global-route setup repair
     -
     - stalled near -0.03 at ``u_hist[1]`` data inputs in the flow's constraints
     - overflow after the repairs (GRT-0116)
     - not routed
     -
   * - ``route_9`` (``route_6.rst``)
     - global route without the extra SRAM hold margin; stopped in its hold repair
     - +0.004 after global-route setup repair
     -
     - stalled at -0.006 at ``u_hist[1]`` ``A_DIN[32]`` for 50 rounds
     - none in the first route
     - not routed
     -
   * - ``cts_3`` (``cts_3.rst``)
     - clock tree trials on ``route_10``'s placement (200 um root buffers, clock gates at their sinks, leaf balance)
     - not timed
     -
     -
     -
     -
     -
   * - ``route_10``, ``route_11`` (``route_10.rst``)
     - input registers, scan ends, spares, Metal5 straps; first global route not converged, stopped
     - +0.06 and -0.16 after the tree
     - 0.00 and -4.57 after the tree
     - +0.05 after the tree
     - 15,444 after five rounds (a separate global route of ``route_10``'s tree)
     - not routed
     - 2.669 and 2.680 (design area with macros), 53% and 52%
   * - ``route_12`` (``route_12.rst``)
     - second estimator, placement; stopped in the tree stage's repair
     - -8.14 after placement, -10.50 in the tree repair
     - -6,657 after placement
     - not timed
     - not routed
     - not routed
     - 2.827 (design area with macros), 49% before the tree
   * - ``route_13`` (``route_10.rst``)
     - eight-row history bands, first-estimator RTL with the four-cycle read; first global route ended with 6 overflows, stopped
     - +0.11 after the tree
     - 0.00 after the tree
     - +0.05 after the tree
     - 6 (GRT-0116, after 30 and after 60 rounds), at the mouth of a west channel
     - not routed
     -
   * - ``route_14`` (``route_14.rst``)
     - pipelined second estimator, shared ties, stack registers beside their stacks; global route stopped
     - -0.685 after the tree
     - -32.4 after the tree
     - +0.05 after the tree
     - 46 (GRT-0116), in the middle west channel near its mouth
     - not routed
     - 1.289 after scan replacement, 52.8% after the tree
   * - ``route_15`` (``route_14.rst``)
     - the merge probe register; the 120 um channels by a stale tap-cell result; global route stopped
     - -0.293 after the tree
     - -4.0 after the tree
     - +0.05 after the tree
     - 53 (GRT-0116), in the middle west channel near its mouth
     - not routed
     - 1.294 after scan replacement, 53% after the tree
   * - ``route_16`` (``route_14.rst``)
     - the merge probe register and the 150 um channels; global route without overflow, hold repair not ended
     - -0.147 after the tree, -1.086 at global route
     - -0.4 after the tree, -9.3 at global route
     - +0.05 after the tree
     - 0
     - not routed
     - 1.294 after scan replacement, 53% after the tree
   * - ``respin_1`` (``respin_1.rst``)
     - respin connections on ``route_16`` and ``route_17`` after the tree, and the routing, report and GDS steps on ``route_5`` with a trial mapping
     - +5.90 and +3.99 at the two new flops alone, placement parasitics
     - not timed
     - not timed
     -
     - 835 router markers on ``route_5``, none on a changed net or cell and none in the routing check
     - unchanged (no cell added, removed or moved)
   * - ``cts_4`` (``cts_4.rst``)
     - clock group balance in the tree stage of ``route_16``'s placement; register skew 0.294 ns at slow
     - -0.12 after the tree
     - -0.19 after the tree
     - +0.05 after the tree
     - not routed
     - not routed
     -
   * - ``route_17`` (``route_17.rst``)
     - the tree stage's removal of the setup repair's buffer chains, on ``route_16``'s placement; tree only
     - -0.161 after the tree (plain STA)
     - -0.39 after the tree
     - not timed
     - not routed
     - not routed
     -
   * - ``route_18`` (``route_17.rst``)
     - ``make signoff`` from a clean checkout of ``306128d``; the machine was replaced after detailed routing, before the final stage, and every result was lost
     - -0.351 after placement, -0.25 after the tree, -0.942 at global route
     - -11.7, -0.98 and -88.9
     - +0.030 at global route
     - 0
     - 0 violations after the antenna rounds began (last count read); not finished
     - 53% after the tree
   * - ``logic_2`` (``logic_2.rst``)
     - the sign-off ``rtl`` check on the synthesized netlist: registers merged by synthesis, then kept one for one
     - not timed
     -
     -
     -
     -
     - 1.301 after scan replacement (``a391a81``, with the hook)
   * - ``cts_6`` (``cts_6.rst``)
     - clock group balance with its delay cells ahead of its gate moves, in the tree stage of ``route_19``'s placement; register skew 0.302 ns at slow
     - -0.68 after the tree
     - -11.92 after the tree
     - +0.05 after the tree
     - not routed
     - not routed
     - 1.587, 53% after the tree
   * - ``cts_7`` (``cts_7.rst``)
     - tree stage of ``route_20``'s placement with the signal wires at 1.2 times the platform's capacitance, then an unrepaired global route
     - -0.73 after the tree, -3.95 at global route before its slew repair
     - -10.55 and -58.86
     - +0.05 after the tree
     - not measured
     - not routed
     -
   * - ``route_19`` (``route_20.rst``)
     - ``make signoff`` from a clean checkout of ``be99eaa``; the tree stage stopped in the clock group balance (EST-0104)
     - -0.37 after placement
     - -19.3
     - not timed
     - not routed
     - not routed
     -
   * - ``cts_6`` (``cts_6.rst``)
     - the mended clock group balance in the tree stage of ``route_19``'s placement; register skew at slow 0.302 ns
     - -0.68 after the tree
     - -11.92
     - +0.05 after the tree
     - not routed
     - not routed
     - 1.587
   * - ``route_20`` (``route_20.rst``)
     - ``make signoff`` from a clean checkout of ``b83311f`` to the final database; the timing ECO's route stopped unconverged
     - -0.35 after placement, +0.04 after the tree, -0.751 at global route, +0.19 at the final report
     - -19.27, 0, -2.6 and 0
     - -0.178 at global route
     - 0
     - 0 markers, 0 antenna nets
     - 1.613, 53.59%
   * - ``signoff_4`` (``route_20.rst``)
     - whole sign-off run on ``route_20``'s final database before the ECO, from ``267bd24``
     - -0.258 at slow (10 endpoints)
     - -0.56
     - -0.210 / -0.146 / -0.116 at slow / typ / fast
     - 0
     - 0 (DRC and LVS pass)
     - 1.613, 53.59%
   * - ``respin_2`` (``respin_2.rst``)
     - ``make respin`` on ``route_20``'s final database; Change A 0 gates, Change B 14 gates and 2 flops
     - not timed
     - not timed
     - not timed
     -
     - 5 router markers after 4 passes, none on a changed net; XOR below Metal1 clean
     - unchanged (no cell added, removed or moved)
   * - ``cts_8`` (``cts_8.rst``)
     - probes of ``route_20``'s placement: the tree builder moves each clock gate to its registers' box centre; a FIRM gate stays
     - not timed
     -
     -
     -
     -
     -
   * - ``eco_3`` (``eco_3.rst``)
     - timing ECO on ``route_20``'s final database, read at sign-off's scale of capacitance, with ``repair_design``
     - -0.26 before, -1.17 after (a new ``sg13g2_buf_1`` on 235 fF)
     - -0.56 before, -25.63 after
     - +0.05 after (240 buffers)
     - 0
     - 0 markers after five passes and an antenna round
     - 1.613 before
   * - ``eco_4`` (``eco_3.rst``)
     - timing ECO on ``route_20``'s final database with sizing in place of ``repair_design``, from ``c10df4b``
     - -0.21 after its route (its own reading)
     - -0.21
     - +0.05
     - 0
     - 0 markers after five passes, no antenna net
     - 1.617, 53.66%
   * - ``signoff_5`` (``eco_3.rst``)
     - whole sign-off run on ``eco_4``'s final database, from ``24551a8``
     - -0.214 at slow (1 endpoint)
     - -0.214
     - +0.148 / +0.090 / +0.046 at slow / typ / fast
     - 0
     - 0 (DRC and LVS pass)
     - 1.617, 53.66%
   * - ``route_21`` (``route_21.rst``)
     - ``make signoff`` from a clean checkout of ``e2c3d57``, brought to ``29d634e`` during placement and to ``4547af3`` before its ECO; to the final database and into the ECO
     - -0.37 after the tree, -0.124 at global route, +0.15 on the final database (sign-off's scale)
     - -6.76 after the tree, 0 on the final database
     - -0.917 at global route, -0.09 on the final database
     - 0
     - 0 markers, 0 antenna nets
     - 1.634, 53.97%
   * - ``signoff_6`` (``route_21.rst``)
     - whole sign-off run on ``route_21``'s final database before its ECO, from ``1454d73``
     - +0.149 at slow
     - 0
     - +0.002 / -0.029 / -0.086 at slow / typ / fast
     - 0
     - 1 marker (M2.b); LVS passes
     - 1.634, 53.97%
   * - ``eco_5`` (``eco_5.rst``; ``route_21`` ECO in ``route_21.rst``)
     - timing ECO on ``route_21``'s final database, from ``4547af3``, to its routed database
     - +0.27 (its own reading)
     - 0
     - +0.02
     - 0
     - 0 markers, 0 antenna nets
     - 1.641, 54.10%
   * - ``signoff_7`` (``eco_5.rst``)
     - whole sign-off run and own checks on ``eco_5``'s final database, from ``4547af3``
     - +0.273 at slow
     - 0
     - +0.158 / +0.107 / +0.020 at slow / typ / fast
     - 0
     - 1 marker (M2.b); LVS passes
     - 1.641, 54.10%
   * - ``eco_6`` (``eco_5.rst``)
     - timing ECO from ``96f2522``: write trees rebuilt, 598 hold buffers taken out, one antenna round
     - +0.271 (its own reading)
     - 0
     - +0.033
     - 0
     - 0 markers, 1 antenna net
     - 1.630, 53.90%
   * - ``signoff_8`` (``eco_5.rst``)
     - whole sign-off run and own checks on ``eco_6``'s final database, from ``f673dec``
     - +0.271 at slow
     - 0
     - +0.047 at fast
     - 0
     - 0 markers; 1 antenna net; LVS passes
     - 1.630, 53.90%
   * - ``eco_8`` (``eco_5.rst``)
     - timing ECO from ``2b162e3``: ``eco_6`` with the flow's antenna rounds and the clock slew step, 14 threads
     - +0.271 (its own reading)
     - 0
     - +0.033
     - 0
     - 0 markers, 0 antenna nets
     - 1.630, 53.90%
   * - ``signoff_9`` (``eco_5.rst``)
     - whole sign-off run and own checks on ``eco_8``'s final database, from ``2b162e3``: SIGNOFF PASS
     - +0.271 at slow
     - 0
     - +0.155 / +0.105 / +0.048 at slow / typ / fast
     - 0
     - 0 markers; no antenna net; LVS passes
     - 1.630, 53.90%
   * - ``signoff_10`` (``signoff_10.rst``)
     - ``make signoff`` from a clean checkout of ``fc44fb5``: ``route_23``, ``eco_9`` and ``respin_3``; base SIGNOFF PASS, respin FAIL (case path, 3 antenna nets)
     - +0.271 at slow
     - 0
     - +0.155 / +0.105 / +0.048 at slow / typ / fast
     - 0
     - base: 0 markers, LVS passes; respin: 3 antenna nets
     - 1.630, 53.90%
   * - ``route_24``, ``eco_10`` (``signoff_11.rst``)
     - ``make signoff`` from a clean checkout of ``e641b3b``, stopped after the base's sign-off run (SIGNOFF PASS)
     - +0.271 at slow
     - 0
     - +0.048 at fast
     - 0
     - 0 markers; LVS passes
     - 1.630, 53.90%
   * - ``eco_11`` (``signoff_11.rst``)
     - trial: routed clock skew balance inside the ECO on ``route_24``, from ``b331f36``; stopped in its second round
     - -0.538 after round 1 (its own reading)
     -
     - -0.092
     - 0
     - clock skew 0.985 ns (2.595 to 3.580) after round 1
     -
   * - ``respin_4`` (``signoff_11.rst``)
     - respin on ``eco_10`` with layer hops on long Metal2 and Metal3 runs, from ``1dff1f7``
     - not timed
     -
     -
     - 0
     - 0 markers; antenna check of the sign-off command passes
     - no cell changed
   * - ``route_25``, ``eco_12``, ``respin_5``, ``signoff_11`` (``signoff_11.rst``)
     - ``make signoff`` from a clean checkout of ``1dff1f7``, 2 h 28 min: base SIGNOFF PASS; respin XOR 0, antenna pass, slack FAIL (hold -0.0006 ns at fast), sign-off run killed for lack of memory
     - +0.271 at slow
     - 0
     - base +0.048 at fast; respin -0.0006 at fast
     - 0
     - base: 0 markers, LVS passes; respin: 0 router markers, antenna pass
     - 1.630, 53.90%
   * - ``respin_6`` (``signoff_12.rst``)
     - respin on ``eco_12`` with a spare buffer in front of Change B's set flop, from ``580dce8``; its whole sign-off run: SIGNOFF PASS
     - slack check passes
     -
     - slack check passes
     - 0
     - 0 router markers; LVS passes
     - no cell changed
   * - ``eco_13`` (``signoff_12.rst``)
     - trial: ``flow/trials/eco_clock_skew.patch`` on ``route_25``; stopped in its third round by the machine's shutdown
     - +0.046 after round 2
     -
     - +0.013 after round 2
     - 0
     - clock skew 0.589 ns after round 1, 0.339 ns after round 2
     - about 54.07% projected
   * - ``route_26``, ``eco_14``, ``respin_7`` (``signoff_12.rst``)
     - ``make signoff`` from a clean checkout of ``580dce8``; stopped in the respin's checks by the machine's shutdown, no verdict
     - +0.271 (the ECO's own reading)
     -
     - +0.033 (the ECO's own reading)
     - 0
     -
     -
   * - ``route_27``, ``eco_15``, ``respin_8``, ``signoff_12`` (``signoff_12.rst``)
     - ``make signoff`` from a clean checkout of ``9e1c65c``, 3 h 00 min: both revisions SIGNOFF PASS; XOR 0; ``make clock-report`` fails on skew (0.805 ns)
     - base +0.271, respin +0.273 at slow
     - 0
     - base +0.041, respin +0.040 at fast
     - 0
     - 0 markers, LVS passes on both
     - 1.630, 53.90%
   * - ``eco_16`` (``signoff_12.rst``)
     - trial: the patch with hold buffers taken out in every round, on ``route_27``; OpenROAD stopped on a segmentation fault in round 2
     - -0.117 after round 1
     -
     - -0.007 after round 1
     - 0
     - clock skew 0.607 ns after round 1
     - 53.83% after round 1
   * - ``eco_17`` (``signoff_12.rst``)
     - trial: ``flow/trials/eco_clock_skew.patch`` on ``route_27``, three rounds; stopped before its final report
     - +0.138 after round 3
     -
     - +0.016 after round 3
     - 0
     - clock skew 0.589, 0.339, 0.379 ns after rounds 1 to 3
     - 54.08%
   * - first start of ``signoff_13`` (``signoff_13.rst``)
     - ``make signoff`` from a clean checkout of ``f180866``, stopped in global route: the image test ends the tree stage at -1.922 ns (``u_merge/order_image``)
     - -1.922 after the tree stage
     -
     -
     -
     -
     -
   * - ``route_28``, ``eco_18``, ``respin_9``, ``signoff_13`` (``signoff_13.rst``)
     - ``make signoff`` from a clean checkout of ``22bbaec``, the repaired RTL: base sign-off fails the goal ``die_area_um2`` alone (5.637 mm2); ``make clock-report`` fails on skew (1.002 ns)
     - base +0.002 at slow
     - 0
     - base +0.040 at fast
     - 0
     - 0 violations, LVS passes on the base
     - 1.649, 53.81%
   * - first start of ``signoff_14`` (``signoff_14.rst``)
     - ``make signoff`` from a clean checkout of ``06c9625``, 509 rows: global route stopped with 388 overflows over ``u_fb3`` and ``u_fb6`` (cells in the gap between the back-to-back pair)
     - -0.372 after the tree stage
     -
     -
     - 388
     -
     - 50.28% placed
   * - ``route_29``, ``eco_19`` (``signoff_14.rst``)
     - ``make signoff`` at ``82e2664`` to the routed base; ``eco_19`` stopped in round 3 after its setup buffers on hold delay cells took setup to -0.087 ns
     - -0.095 at global route; ECO +0.161 after round 1, -0.087 after round 2
     -
     - +0.050 after the tree stage
     - 0
     - 0 violations after detailed routing
     - 53.79% at global route
   * - ``route_29``, ``eco_20``, ``respin_10``, ``signoff_14`` (``signoff_14.rst``)
     - ECO from ``bf77bae``: base sign-off fails ``clocks`` alone (clock slew 178 ps on 3 pins); the respin's sign-off run not finished; ``make clock-report`` fails (skew 0.946 ns, two SRAM clocks behind their pin bands)
     - base +0.236 at slow
     - 0
     - base +0.048 at fast
     - 0
     - 0 violations, LVS and DRC pass on the base
     - 1.640, 53.86%
   * - ``signoff_15`` (``signoff_15.rst``)
     - ``make signoff`` from a clean checkout of ``bc53b66`` (the estimator change), stopped in global route: the tree stage ended on the store's write data
     - -1.23 after the tree stage
     -
     - +0.05 after the tree stage
     -
     -
     - 53% after the tree stage
   * - tree stage of ``d1892c0`` (``signoff_15.rst``)
     - ``make cts`` in a workspace, the store's write data from registers
     - -0.345 after the tree stage (store entry clock-gate enable)
     - -8.2
     - +0.05 after the tree stage, 1,283 hold buffers
     -
     -
     - 53% after the tree stage
   * - ``eco_21``, ``eco_22`` (``eco_22.rst``)
     - timing ECO of ``0aeaccf`` on ``route_29`` (RTL before the estimator change): skew 0.714 ns at slow, sign-off ``clocks`` and ``slack`` pass
     - +0.241 at slow (``eco_22``)
     - 0
     - +0.050 at fast
     - 0
     - not run
     - 53.84%
   * - ``route_30``, ``eco_23``, ``respin_11``, ``signoff_16`` (``signoff_16.rst``)
     - ``make signoff`` of ``fbbd76c`` (RTL ``d1892c0``): SIGNOFF PASS on the base, SIGNOFF PASS on the respin; ``make clock-report`` fails (skew 0.671 ns, ``u_fb[1]`` leads by 0.029 ns)
     - base +0.078 at slow (-0.42 at global route)
     - 0
     - base +0.050 at fast
     - 0
     - 0 violations, LVS and DRC pass on the base
     - 1.644, 53.92%

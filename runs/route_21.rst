route_21: held clock gates, the clock group balance and the tree repair on scaled wires
=======================================================================================

``route_21`` is ``make signoff`` from a clean checkout of ``e2c3d57`` in
``/var/cache/sunbird-ceq/clean21``, on 8 threads. The checkout was brought to
``29d634e`` during global placement, before detailed placement and the tree
stage, so that the clock gates were held for the tree builder
(``runs/cts_8.rst``); every stage that ran after that point came from
``29d634e``'s sources, and the stages before it have the same sources in both
commits. ``flow/eco.tcl`` and the ``Makefile`` were brought to ``4547af3``
before the timing ECO stage began. It is the first routed run with the clock
group balance (``flow/balance.tcl``) and with the tree stage's repairs on 1.2
times the signal wire capacitance (``runs/cts_7.rst``).

.. list-table::
   :header-rows: 1

   * - Stage (slow corner)
     - ``route_20``
     - ``route_21``
   * - placement setup, TNS
     - -0.35 ns, -19.27 ns
     - -0.35 ns, -19.27 ns (the same placement)
   * - tree stage setup, hold
     - +0.04 ns, +0.05 ns
     - -0.37 ns (TNS -6.76 ns), +0.05 ns after 1,417 hold buffers
   * - register groups' means at slow after the balance
     - no balance
     - 3.778 to 4.282 ns (3.444 to 4.393 ns before it)
   * - global route, after its repairs
     - -0.751 ns on 13 endpoints, 0 overflow
     - -0.124 ns on 27 endpoints, 0 overflow; hold -0.917 ns on one scan link
   * - detailed route
     - 22,444 markers to 0, antenna 25, 2, 0
     - 23,708 markers to 0 in 7 passes, antenna 17, 1, 0
   * - final database on sign-off's scale of capacitance (the ECO's reading)
     - setup -0.26 ns, hold -0.21 ns
     - setup +0.15 ns, hold -0.09 ns, TNS 0
   * - design area, utilization
     - 2,964,116 um2, 53.59%
     - 2,985,440 um2, 53.97%

With the tree stage's repair on scaled wires the global route ended at
-0.124 ns where ``route_20``'s ended at -0.751 ns, and the final database
meets setup on sign-off's parasitics, now that ``g_kept[13]``'s gate stays by
its enable logic. It cost 0.38 points of
utilization, most of it in 1,417 hold buffers at the tree stage, which leaves
0.03 points, about 1,660 um2, under the outline's bound of 54% for the timing
ECO.

signoff_6
---------

``signoff_6`` is the whole sign-off run on ``route_21``'s final database
before its ECO, from ``1454d73`` (a clean clone whose ``build/flow`` is
``route_21``'s), run beside the ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff_6``
   * - func setup at slow / typ / fast
     - +0.149 / +1.334 / +1.870 ns, no miss
   * - func hold at slow / typ / fast
     - +0.002 / -0.029 / -0.086 ns (0 / 14 / 77 endpoints, TNS -2.33 ns at fast, scan links in ``u_merge``)
   * - shift setup at slow, hold at fast
     - +3.732 ns, -0.086 ns
   * - slew, capacitance
     - 6 slew misses (2.787 ns at ``u_framebuf/g_stack[0].data[11]`` D), 9 capacitance misses at slow and 2 at typ (375.5 fF at ``channel_data[176]``)
   * - clock slew at typ
     - 435.25 ps on 70 register clock pins (the write trees)
   * - DRC
     - 1 marker, M2.b (Metal2 space or notch 0.21 um) at (2151.84, 1783.49), which the router did not mark
   * - LVS, antenna, routing, macros, equiv, rtl, gatesim, power, IR, goals, mutants, faults
     - pass (utilization 53.97%); verdict SIGNOFF FAIL on DRC, with slack, clocks and electrical open

The setup of ``signoff_5``'s moved gate is gone, and the slew, capacitance
and hold misses are the kind that the timing ECO repairs. The clock slew and
the skew of 0.808 ns stay with the write trees.

The ECO
-------

``route_21``'s timing ECO (``flow/eco.tcl`` of ``4547af3``, variant ``eco``)
read setup +0.15 ns and hold -0.09 ns on entry, added 5 spare clusters
(north-west 1.35 to 2.20%, channel-2 1.38 to 3.09%, channel-3 1.10 to 2.50%),
sized 9 drivers and buffered 3 for slew and capacitance, and inserted 322 hold
buffers; no scan link was left for delay cells. Its route went 2,123, 1,340,
21, 2 and 0 markers, and its antenna round (2 nets) routed clean. Its own
reading after the route, at sign-off's scale of capacitance: setup +0.27 ns,
hold +0.02 ns, TNS 0, no slew or capacitance miss (the worst capacitance is
300 fF at ``u_merge/hist_word[125]`` Q, at its limit). Its final report, GDS,
utilization and sign-off run had not been made when this record was written.

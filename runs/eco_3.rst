Timing ECO on sign-off's scale of capacitance (eco_3, eco_4)
=============================================================

``route_20``'s final report and its first timing ECO read +0.19 ns of setup
where ``signoff_4`` read -0.258 ns on the same database. On the worst path,
the enable of ``u_merge/g_kept[13].u_gate``, every net had 10 to 12% more
capacitance at sign-off (133 fF against 119 fF on the last net). The cause is
in the sign-off run's parasitics: it extracts with the kit's RC rules and
writes the slow corner with ``*C_UNIT 1.12 PF`` and the fast corner with
``0.88`` (its max and min RC), while the flow's extraction is read at 1.0 for
both corners.

eco_3
-----

``flow/eco.tcl`` now writes two scaled copies of its extraction and reads
each with ``read_spef -corner``. ``eco_3`` ran it on ``route_20``'s final
database (a copy of the base, variant ``eco2``, 7 threads, 69 minutes):

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - ``signoff_4``
     - ``eco_3`` before its repairs
     - ``eco_3`` after
   * - setup WNS, TNS
     - -0.258 ns, -0.56 ns
     - -0.26 ns, -0.56 ns
     - -1.17 ns, -25.63 ns
   * - hold WNS
     - -0.210 ns
     - -0.21 ns
     - +0.05 ns (240 hold buffers)
   * - worst slew
     - 2.79 ns at ``u_framebuf/_1128_/A``
     - 2.79 ns, the same pin
     - 0.49 ns (limit 0.60, an SRAM input)
   * - worst capacitance
     - 360 fF at ``u_framebuf/channel_data[197]`` Q
     - 360 fF, the same pin
     - 360 fF, the same pin

The ECO's own reading now equals the sign-off run's to the digits printed.
Its detailed route converged: 2,234 markers after the first pass (573 Metal1
spacing, 272 Metal2 shorts), then 1,126, 1,080, 6 and 0 in the fifth pass, and
the antenna round (5 nets) routed clean in four more passes with 0 antenna
nets left. So a re-route of the routed database in a new session converges
in five passes; ``route_20``'s ECO had been stopped after its second.

But setup fell to -1.17 ns. The worst path, ``u_sched/convolve_mode`` to
``u_capture/u_pn_gen/window[21]``, runs through ``fanout11326``, a
``sg13g2_buf_1`` that ``repair_design`` added, now driving 235 fF (slew
1.47 ns, 1.18 ns of delay). ``repair_design`` reads the nets that it makes at
no wire, since they are not in the extraction (EST-0027), and it counted the
antenna diodes on eight nets as fanout, which sign-off does not.

eco_4
-----

``flow/eco.tcl`` no longer calls ``repair_design``. Each driver of a net over
its slew or capacitance limit at either corner is sized up one drive
strength a round; a driver with no larger size gets a ``sg13g2_buf_4``
beside it that takes over the net's loads; the setup repair is limited to
sizing and pin swaps. ``eco_4`` ran it on ``route_20``'s final database
(variant ``eco4``, 7 threads, 45 minutes to the routed database). The sizing
sized 9 drivers (the ``channel_data`` registers among them) and buffered 5
(``sg13g2_nand3_1`` and ``sg13g2_a221oi_1`` in ``u_framebuf``, which have no
larger size); the setup repair left -0.133 ns at ``g_kept[13]``'s enable, and
the hold repair reached +0.050 ns with 240 buffers. Its route went 1,789,
1,078, 1,062, 8 and 0 markers, with no antenna net left. Utilization rose from
53.59% to 53.66%.

``signoff_5`` is the whole sign-off run on ``eco_4``'s final database, from
``24551a8`` (a clean clone whose ``build/flow`` is ``route_20``'s):

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff_4`` (``route_20``, no ECO)
     - ``signoff_5`` (``route_20`` and ``eco_4``)
   * - func setup at slow / typ / fast
     - -0.258 / +1.271 / +1.816 ns, 10 endpoints
     - -0.214 / +1.273 / +1.817 ns, 1 endpoint (``g_kept[13]``'s enable)
   * - func hold at slow / typ / fast
     - -0.210 / -0.146 / -0.116 ns
     - +0.148 / +0.090 / +0.046 ns
   * - shift setup, hold at fast
     - +6.855, -0.116 ns
     - +6.855, +0.046 ns
   * - slew misses
     - 15 (2.79 ns)
     - 0
   * - capacitance misses
     - 7 at slow, 2 at typ (360 fF)
     - 1 at slow and typ, ``u_framebuf/channel_data[184]`` Q, 345.5 fF
   * - clock slew at typ
     - 507 ps on 69 pins
     - 507.76 ps on 69 pins, the same leaves
   * - DRC, LVS, antenna, routing, macros, equiv, rtl, gatesim, power, IR
     - pass
     - pass

The capacitance miss is new: ``channel_data[184]`` was under its limit
before the ECO, and its net grew when the ECO routed it again; the ECO's own
reading after its route shows it (350 fF), but the script makes no second
round. The setup miss is ``route_20``'s clock gate placement, which the tree
stage of ``route_21`` no longer has, and the clock slew is the write trees of
``runs/cts_8.rst``.

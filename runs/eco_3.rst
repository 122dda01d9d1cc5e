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
sizing and pin swaps. On ``route_20``'s database the sizing sized 9 drivers
(the ``channel_data`` registers among them) and buffered 5 (``sg13g2_nand3_1``
and ``sg13g2_a221oi_1`` in ``u_framebuf``, which have no larger size); the
setup repair left -0.133 ns at ``g_kept[13]``'s enable, the path that the
held clock gates of ``route_21`` remove at its cause, and the hold repair
reached +0.050 ns with 240 buffers. The result of ``eco_4`` and its sign-off
run are in the runs table.

signoff_10: make signoff from a clean checkout, both revisions, as one command
==============================================================================

``make signoff`` ran as one command from a clean checkout of ``fc44fb5`` in
``/var/cache/sunbird-ceq/clean23`` (started 09:14, ended 12:11 UTC, exit status
2), with an empty ``build/``. Its stages are ``route_23`` (synthesis to the
routed database), ``eco_9`` (the timing ECO), ``respin_3`` (the metal-only
respin on ``eco_9``), then the two revisions' sign-off runs, the project's
checks of both and the hand-off views of both, four at a time.

Stage times (UTC, from the flow's log dates):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis, floorplan, pin placement
     - 09:39
     - 25 min
   * - global and detailed placement
     - 09:49
     - 10 min
   * - tree stage
     - 10:07
     - 18 min
   * - global route (14 threads)
     - 10:26
     - 19 min
   * - detailed route (14 threads)
     - 10:58
     - 32 min
   * - final report, fill, GDS
     - 11:04
     - 6 min
   * - timing ECO and its report (14 threads)
     - 11:33
     - 29 min
   * - respin synthesis, cases, respin and its report (14 threads)
     - 11:48
     - 15 min
   * - both sign-off runs, checks and hand-off views
     - 12:11
     - 23 min

The whole run took 2 h 57 min on this machine, against the 4.3 h to the
routed database that ``route_21`` took on eight threads.

Base revision (``ceq_top`` on ``eco_9``)
----------------------------------------

``signoff run signoff/ceq_top.toml --record``: **SIGNOFF PASS**, 29 checks
passed; lock, frozen, rebuilt, levels and record not applicable (no lock in the
clean checkout). Its 16 recorded figures are the same as ``signoff_9``'s on
``eco_8`` to the last digit (``runs/signoff.csv`` unchanged): setup slack
+0.27055 ns, hold slack +0.048156 ns, utilization 0.53897, cell area
1.6303 mm2, die 5.5933 mm2, power 53.123 mW, 79,705 synthesized cells, 52,459
timed endpoints. The clean run thus rebuilt the signed-off database of
``signoff_9`` from committed files.

The project's checks on ``eco_9``: four-state reset check, scan shift of the 8
chains, floorplan check, spare map, port registers, wells and cone pass;
``make clock-report`` fails as on ``eco_8`` (clk skew 0.804 ns over the
registers at slow against 0.3 ns; ``u_fb[6]``'s clock 0.199 ns ahead of its
pin band against 0.25 ns). The base's hand-off views were built
(``build/handoff/eco``: GDS, LEF, netlist, Liberty and SPEF at slow, typical and
fast, SDC of ``func`` and ``shift``).

Respin (``ceq_top_respin`` on ``respin_3``)
-------------------------------------------

The XOR below Metal1 passed (``PASS xor: no difference below Metal1 on 9
layers``). The respin's four-state reset check, scan shift (8 chains),
floorplan check, spare map, port registers and wells pass;
``make clock-report`` fails on the same two items (skew 0.809 ns, lead
0.198 ns). The respin's hand-off views were built (``build/handoff/respin``).

``signoff run signoff/ceq_top_respin.toml --record``: **SIGNOFF FAIL**. Frozen
(5 of 5), equiv (6 of 6), crossings, structure, size, design, placement,
parasitics, electrical, slack (36 of 36) and corners pass. It failed on:

- ``bench`` 10 of 16, ``gatesim`` 12 of 24, and ``coverage``, ``mutants``,
  ``power`` and ``ir`` in error. Cause: the testbench reads its cases by a
  path from the folder that it runs in (``tests/cases/``); the sign-off command
  runs the bench from the project root, so the patched copy's bench read the
  base revision's cases, whose expected words and STATUS differ (for example
  ``STATUS read 00000009 at the end, expected 00000001``: the LONG_ECHO bit
  that Change B sets). Fixed in ``a3f51d2`` (``scripts/respin_design.py``
  moves the copy's case path under ``build/respin``); on that commit
  ``signoff run signoff/ceq_top_respin.toml --only bench`` passed 16 of 16
  items. The respin's whole sign-off run has not been repeated on it.
- ``antenna`` 0 of 1: three nets that the respin rerouted break the Metal3
  ratio: ``u_merge/keep`` at ``u_merge/fanout5248/A`` (392.22 against 200),
  ``u_regs/held_data[3]`` at ``u_regs/_835_/A1`` (241.04) and
  ``u_merge/net5260`` at ``u_merge/fanout5259/A`` (276.79). The respin may add
  no cell, so no diode; the fix is a metal-only route of these nets that
  climbs to a higher layer near the gate, or a spare diode-capable cell. Open.

Clock estimate probe on ``route_23``
------------------------------------

Register clock latencies (midway between early and late rise arrival, slow
corner, all 11,138 clk sinks) were dumped from the tree stage's database with
placement estimates and from the routed base with its SPEF
(``/var/cache/sunbird-ceq/probe23``, not committed). The routed arrival minus the
tree stage's estimate:

.. list-table::
   :header-rows: 1

   * - Clock wire RC at the tree stage
     - mean
     - standard deviation
     - 1st to 99th percentile
   * - the platform's (2.486e-3 R, 1.448e-4 C per um)
     - -0.559 ns
     - 0.088 ns
     - -0.744 to -0.329 ns
   * - 1.0e-3 R, 1.448e-4 C
     - -0.186 ns
     - 0.063 ns
     - -0.296 to +0.074 ns
   * - 0.6e-3 R, 1.66e-4 C
     - -0.224 ns
     - 0.067 ns
     - -0.351 to +0.026 ns
   * - global route estimate on ``5_1_grt``
     - -0.596 ns
     - 0.112 ns
     - -1.031 to -0.389 ns

The 0.37 ns spread between the 1st and 99th percentile of the estimate's error,
with the best wire values tried, is itself over the 0.3 ns target, so no
balance on the tree stage's estimates can meet it after routing. The largest
group error is at ``u_merge/g_write[*].write_data`` (128
registers) and ``write_address`` (18) arrive 0.40 and 0.30 ns later after
routing than the estimate's mean offset predicts; their leaves are
``sg13g2_buf_16`` cells driving six registers up to about 300 um away in the
SRAM pin channel. Groups with short leaves (``u_merge/index``,
``u_merge/u_decoupler/sum_high``) arrive about 0.1 ns earlier than predicted.
The placement, leaf cells and nets of these registers are the same in
``4_cts``, ``5_1_grt`` and ``6_final``, so the error is the wire estimate, not a
later move. A balance of the clock on the routed database, with extracted
parasitics, as the ECO stage already does for some groups, is the remaining
route to 0.3 ns.

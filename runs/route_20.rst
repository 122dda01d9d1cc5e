Runs route_19 and route_20: first routed database of the RTL of a391a81
========================================================================

``route_19`` was ``make signoff`` from a clean checkout of ``be99eaa`` (the
RTL of ``217a29d``), after the machine that held ``route_18`` had been
replaced. Its tree stage stopped in the new clock group balance::

   Clock balance clk gate pass 1: 539 groups, registers 3.067 to 3.509 ns, mean 3.266 ns, target 3.254 ns
   [ERROR EST-0104] inconsistent parasitics state

The balance was taken out of the tree stage, and ``route_20`` was started
from a clean checkout of ``b83311f``: the RTL of ``a391a81`` (the split key
compare and the seed without its constant bit) and the synthesis hook that
keeps every flip-flop (``logic_2``). Before its timing ECO began, the ECO
script of ``660d2dc`` (delay cells on scan links that the hold repair leaves)
was put in place of the checkout's. Slack is at the slow corner with 5%
derate and 260 ps of setup uncertainty, as the flow reads it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Setup WNS, TNS (ns)
     - Hold (ns)
     - Notes
   * - synthesis, floorplan
     - 3 min
     -
     -
     - 2,104 tie cells, cells 1,301,226 um2 after scan replacement, the same core (2,880.48 by 1,920.24 um)
   * - placement
     - 16 min
     - -0.35, -19.27
     -
     - spares 2.45% of the cell area, 8 chains (11,201 scan flops), 15 clock gates moved to their registers
   * - clock tree and its repairs
     - 23 min
     - +0.04, 0
     - +0.05
     - 5 buffer chains (90 buffers) removed, 53% utilization
   * - global route and its repairs
     - 28 min
     - -1.293 on 1,048 endpoints before, -0.751 on 13 after (TNS -228.8 to -2.6)
     - -0.178 left on 134 scan links
     - 0 overflow, 7.16 m of wire
   * - detailed route, three antenna rounds
     - 2 h 3 min
     -
     -
     - 22,444 markers in the first pass, 0 after the eighth; 25, then 2, then 0 antenna nets
   * - final (extraction, reports, GDS)
     - 11 min
     - +0.19, 0
     - not read
     - 53.59% utilization; 3 slew misses of 1 ps, 2 capacitance misses (0.32 against 0.30 pF) and 10 fanout misses

The global-route setup figures were pessimistic. After detailed routing and
extraction the flow's final report read +0.19 ns. The tree stage had met
timing on the platform's wire capacitance, and global route, which reads
1.2 times that, began 1.29 ns short on 1,048 endpoints. ``cts_7`` tried the
scaled value in the tree stage.

The fanout misses at the final report come from antenna diodes. The
global-route stage's antenna repair put 20 ``sg13g2_antennanp`` cells on the
leaf net of ``clkbuf_4_14__f_u_merge/g_write[0].write_clock``, which drove
5 registers after the tree stage and 25 pins after global route, and 5 on
the leaf of ``g_write[1]``.

Sign-off of the final database (signoff_4)
------------------------------------------

The timing ECO could not finish in the time that was left, so the whole
sign-off run, ``signoff_4``, was made on the flow's final database before
the ECO, from the repository at ``267bd24`` (the same RTL, with the bench
case ``rank_order``), with ``make signoff-checks CHECK_RESULTS=...``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``route_20``
   * - own checks
     - four-state reset, scan shift through 8 chains, floorplan, spare map, port registers, wells (no marker) and the merge cone pass; ``make clock-report`` fails on 0.710 ns of register skew at slow
   * - ``slack``
     - setup -0.258 ns at slow (10 endpoints, ``u_merge/probe_key[18]`` to ``g_kept[13].u_gate/u_icg/GATE``); hold -0.210 / -0.146 / -0.116 ns at slow / typ / fast (33 / 31 / 49 endpoints) at ``u_hist[0]`` ``A_DIN`` from ``u_merge/g_write[0].write_data``
   * - ``electrical``
     - 15 slew misses at slow (2.79 ns against 2.507 at ``u_framebuf/_1128_/A``), 7 capacitance misses at slow and 2 at typ (360 fF against 300 at ``u_framebuf/channel_data[197]``), no fanout miss
   * - ``clocks``
     - clock slew 507 ps at typ against 150 on 69 register clock pins of the history write clock's leaves
   * - ``antenna``, ``parasitics``, ``power``, ``ir``
     - pass; the pending rows of ``signoff_3`` for them are removed
   * - ``lock``, ``design``, ``size``, ``structure``, ``bench``, ``crossings``, ``placement``, ``equiv``, ``coverage``, ``corners``, ``grid``, ``gatesim``, ``exceptions``, ``constrained``, ``sdc``, ``rtl``, ``routing``, ``macros``, ``lvs``
     - pass

The hold misses are the SRAM input hold that the plan's early SRAM clocks
were meant to ease. Their registers sit in the pin channel beside the
history SRAM, and their clock leaves are the ones that the antenna diodes
slowed. The setup misses are the kept-entry clock-gate enables again, now
0.26 ns short, against 1.4 ns at global route in ``route_18``.

Timing ECO
----------

The ECO read the final database with its own extraction: setup +0.19 ns,
hold -0.20 ns. ``repair_design`` added 11 buffers, the setup repair found
nothing to do, and the hold repair put in 92 buffers and ended at +0.020 ns,
so no scan link needed a delay cell. Its incremental detailed route then
began with 1,231 markers and read 948 after the second pass, 573 of them
Metal1 spacing in both passes, with no signal wire on Metal1. The respin
script, which moves no cell, met the same on this database (1,080, 895 and
889 markers in its first three passes), and its fourth pass left 5. So a
detailed route in a new session on the final database starts from markers
that the base route had cleared, for a reason not yet found, and clears
them only after several passes. The ECO was stopped after its second pass to
free the machine for the sign-off run, and no ECO database was written.

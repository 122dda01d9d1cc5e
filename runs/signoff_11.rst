signoff_11: the respin's antenna fix, a clock skew trial on the routed database, and make signoff from a clean checkout
====================================================================================================================

Three runs of this record, in order.

``route_24`` and ``eco_10``: make signoff from a clean checkout of ``e641b3b``
--------------------------------------------------------------------------------

``make signoff`` ran from a clean checkout of ``e641b3b`` in
``/var/cache/sunbird-ceq/clean24`` with an empty ``build/``, started 17:31 UTC.
Stage times, from the flow's log dates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis, floorplan, pin placement
     - 17:33
     - 2 min
   * - global and detailed placement
     - 17:42
     - 9 min
   * - tree stage
     - 17:58
     - 15 min
   * - global route (14 threads)
     - 18:10
     - 12 min
   * - detailed route (14 threads)
     - 18:36
     - 26 min
   * - final report, fill, GDS
     - 18:42
     - 6 min
   * - timing ECO (14 threads), its report and GDS
     - 19:13
     - 31 min

The routed database took 1 h 05 min; ``signoff_10`` took 1 h 50 min to the
same point on the machine before. Synthesis took about a minute and a half
here against 25 minutes there.

The base's whole sign-off run on ``eco_10`` (``build/signoff-eco.log``) gave
**SIGNOFF PASS**, 29 checks passed, and the same 16 figures as ``signoff_9``
and ``signoff_10`` to the last digit (``runs/signoff.csv`` unchanged): setup
slack +0.270551 ns, hold slack +0.048156 ns, utilization 0.538975, cell area
1.63026 mm2, die 5.59335 mm2, power 53.1231 mW. The run was stopped during
the respin and the two revisions' checks, to free the machine for the trials
below, so the project's own checks of this run did not all end and are not
reported here.

Clock skew trial on the routed database
---------------------------------------

A probe read the register clock arrivals of ``route_24``'s final database
with its extraction (``6_final.spef``, at the slow corner, both scenes
loaded): 11,129 registers from 3.052 to 3.860 ns (0.808 ns), 1st percentile
3.172, median 3.325, 99th percentile 3.573 ns. The late end is
``g_write[1]``'s tree (3.621 to 3.860 ns), which the timing ECO rebuilds, then
1,550 ungated registers up to 3.608 ns and the decoupler's slot gates at
3.56 ns; the early end is ``u_merge/u_pipe_gate`` (402 registers, 3.052 to
3.254 ns), the decoupler's output gate and the correlator's chip gate.

``flow/clock_skew.tcl`` balances these on the routed arrivals (doc/plan.rst,
"Clock tree"). The first version read the timing back after each change and
went wrong: a delay cell ahead of ``u_framebuf/g_channel[6]``'s gate took the
extracted parasitics off its driver's 650 um net, and the timer then read
that driver's subtrees 0.34 ns early (3.346 to 3.009 ns), which the next step
took for early groups. The version that predicts from one reading, with
lumped loads on the changed nets, predicted 3.219 to 3.748 ns on the probe
(49 delay cells, three moves), with every register outside the write trees
from 3.219 to 3.473 ns.

Inside the timing ECO on ``route_24`` (``eco_11``, from ``b331f36``, in the
clean24 checkout), its first round read 3.165 to 3.866 ns at the start (the ECO's
slow corner carries 1.12 times the extracted capacitance), moved three clock
inputs up, took out two buffers, inserted 38 delay cells, and predicted 3.306
to 3.752 ns. After that round's route and extraction the ECO read:

::

    ECO: round 1 leaves 0 pins over a slew, clock slew or capacitance limit,
      setup -0.538 ns, hold -0.092 ns, 0 antenna nets, clock skew 0.985 ns (2.595 to 3.580)
    Clock skew clk: 11129 registers 2.595 to 3.580 ns (skew 0.985), median 3.269,
      1st percentile 2.699, 99th 3.505

The round's hold repair had inserted 698 buffers, and the second round 412
more. The median fell by 0.15 ns and the 1st percentile by 0.57 ns, so a large
part of the tree came out earlier than any single change could explain;
``u_fb[5]``'s lead fell from 0.606 to 0.218 ns and ``u_fb[2]``'s grew from
0.991 to 1.302 ns. The cause was not found in this session. The trial was
stopped in its second round and the timing ECO taken back to its form of
``e641b3b`` (``1dff1f7``); ``flow/clock_skew.tcl`` stays as the trial's
script and is not sourced by the flow. Next: save the database after the
trial's first round and compare the routed clock nets' arrivals with the
prediction net by net, starting at the trunk.

``respin_4``: the respin on ``eco_10`` with layer hops
-------------------------------------------------------

The respin script (``eco/respin.tcl`` of ``1dff1f7``) on ``eco_10``'s final
database, in the main checkout, on six threads beside the ECO trial: 14 gates
and 2 spare flops for Change B and none for Change A, as before; 75 pins
connected, 74 nets touched, 60 routed nets lose their wires and 14 are new.
After the incremental global route, 31 guide runs of 21 changed nets hop two
layers up, among them ``u_merge/keep`` (2 runs), ``u_regs/held_data[3]``
(2 runs) and ``u_merge/net5260`` (1 run), the three nets over the Metal3
ratio in ``respin_3``. The detailed router's passes read 728, 576, 579, 5 and
0 markers; then:

::

    Respin: antenna round 1, 0 changed nets break an antenna rule
    Respin: 0 router markers, 0 of them on changed nets or cells
    Respin: every cell in place, every connection read back

``signoff run signoff/ceq_top_respin.toml --only antenna`` on the result:
``PASS antenna 1 of 1 items passed``. The first attempt had crashed in
``odb::dbGuide::create`` on a guide given no via layer, and the second in
``ant::check_net_violation`` once routing had ended (0 markers): the script
now gives each new guide its own layer as via layer, and checks each changed
net with ``check_antennas -net``.

``signoff_11``: make signoff from a clean checkout of ``1dff1f7``
-----------------------------------------------------------------

``make signoff`` ran as one command from a clean checkout of ``1dff1f7`` in
``/var/cache/sunbird-ceq/clean25`` with an empty ``build/``, started 20:29 UTC,
CI running beside it until 21:08. Its stages are ``route_25`` (synthesis to
the routed database), ``eco_12`` (the timing ECO), ``respin_5`` (the respin
on ``eco_12``), then the two revisions' sign-off runs, the project's checks
of both and the hand-off views of both. Stage times, from the flow's log
dates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis, floorplan, pin placement
     - 20:32
     - 3 min
   * - global and detailed placement
     - 20:41
     - 9 min
   * - tree stage
     - 20:58
     - 17 min
   * - global route (14 threads)
     - 21:10
     - 12 min
   * - detailed route (14 threads)
     - 21:37
     - 27 min
   * - final report, fill, GDS
     - 21:44
     - 7 min
   * - timing ECO (14 threads), its report and GDS
     - 22:19
     - 35 min
   * - respin synthesis, cases, respin and its report (14 threads)
     - 22:34
     - 15 min
   * - both sign-off runs, checks and hand-off views
     - 22:57
     - 23 min

The whole run took 2 h 28 min and exited 2.

Base revision (``ceq_top`` on ``eco_12``): ``signoff run signoff/ceq_top.toml
--record``: **SIGNOFF PASS**, 29 checks passed; lock, frozen, rebuilt, levels
and record not applicable (no lock in the clean checkout). Its 16 recorded
figures are those of ``signoff_9``, ``signoff_10`` and ``eco_10``'s run to
the last digit (``runs/signoff.csv`` unchanged): setup slack +0.270551 ns,
hold slack +0.048156 ns, utilization 0.538975, cell area 1.63026 mm2, die
5.59335 mm2, power 53.1231 mW. The ECO's own reading: round 1 leaves 0 pins
over a limit, setup 0.271 ns, hold 0.033 ns, 0 antenna nets, utilization
53.90%. The project's checks on it: four-state reset, scan shift (8 chains),
floorplan, spare map, port registers, cone and wells pass;
``make clock-report`` fails at slow:

::

    SRAM A_CLK            9   2.332   3.169   2.762   0.837
    port registers      189   3.273   3.441   3.405   0.168
    other registers   10940   3.056   3.860   3.328   0.804
    FAIL: u_framebuf/u_fb[6].u_sram/u_macro/A_CLK leads its 67 pin-band registers by 0.199 ns, under 0.250 ns
    FAIL: clk skew 0.804 ns over the registers exceeds 0.300 ns

Respin (``ceq_top_respin``, ``respin_5`` on ``eco_12``): 14 gates and 2
spare flops for Change B, none for Change A; 31 runs of 21 changed nets hop
two layers up; ``Respin: antenna round 1, 0 changed nets break an antenna
rule``; 0 router markers; every cell in place and every connection read
back. ``make xor``: ``PASS xor: no difference below Metal1 on 9 layers``.
The project's checks on it: four-state reset, scan, floorplan, spare map,
port registers, cone and wells pass; ``make clock-report`` fails (skew
0.810 ns, ``u_fb[6]`` lead 0.198 ns). Its sign-off run was killed by the
kernel's out-of-memory handler (``Killed process 17943 (python3)``, 11.8 GB
resident) while it ran beside the base's sign-off run and the two hand-off
builds. Before that it printed 16 checks passed (design, size, structure,
bench 16 of 16, placement, crossings, equiv, coverage, antenna, frozen,
gatesim 24 of 24, parasitics, electrical, grid, corners) and one failure:

::

    FAIL  slack        34 of 36 items passed, 665 s
        fail hold/func/fast_1p32V_m40C: -0.000599 ns (at least 0), u_merge/index[69]$_DFF_P_/Q to spare_u_merge_10_32/D
        fail hold/shift/fast_1p32V_m40C: -0.000603 ns (at least 0), u_merge/index[69]$_DFF_P_/Q to spare_u_merge_10_32/D

``spare_u_merge_10_32`` is a spare flop that Change B uses. rtl, power,
macros, clocks, constrained, exceptions, sdc, ir, routing, lvs, drc, mutants,
goals and faults did not run on the respin.

Hand-off views of both revisions were built (``build/handoff/eco`` and
``build/handoff/respin``: GDS, LEF, netlist, Liberty and SPEF at slow,
typical and fast, SDC of ``func`` and ``shift``, manifest).

Open after this run: the clock skew and ``u_fb[6]``'s lead; the respin's
hold miss, which a metal-only change must mend; the respin's whole sign-off
run, which needs ``make signoff`` to run the two sign-off runs with less
memory side by side; release 1.0.

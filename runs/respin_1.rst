Respin mapping and routing trial (respin_1)
===========================================

``respin_1`` is the first run of the respin scripts. No routed database of
the frozen RTL existed, so it was done in two parts. The connections of
both changes were made with ``make respin-map`` on the databases after the
clock tree of ``route_16`` and ``route_17``, which share one placement, and
judged there by the sign-off command. The routing steps of ``make respin``
ran on the final database of ``route_5``, whose older RTL has no hooks, with
a trial mapping of two spare NAND2 and one spare buffer on four nets.

Mapping
-------

Both trees gave the same spares. From the script's log on ``route_17``::

   Respin: 2216 free spare cells
   Respin A: 26 data inputs of u_merge/g_average_threshold[0..12].u_select moved one bit down
   Respin A: u_merge/g_average_threshold\[13\].u_select data inputs on spare_u_merge_5_28_net of spare_u_merge_5_28 at (1315.20, 1502.55)
   Respin B: spare_u_merge_15_31 at (1725.36, 1321.11) repeats u_merge/second toward spare_u_merge_18_3/B
   Respin B: spare_u_merge_17_31 at (1813.68, 1563.03) repeats scan_net_spare_u_merge_18_34 toward spare_u_sched_0_29/A
   ...
   Respin A: 0 gates and 0 flops from spares
   Respin B: 17 gates and 2 flops from spares
   Respin: 81 pins connected, 80 nets touched

.. list-table::
   :header-rows: 1

   * - Check (``ceq_top_respin``)
     - ``route_16``
     - ``route_17``
   * - ``frozen`` (placement, base layers, pins, outline, clock tree)
     - pass
     - pass
   * - ``equiv`` against ``make respin-synth``
     - pass, 76 s
     - pass, 79 s
   * - ``rtl`` against the patched RTL
     - fail, 2,459 registers and 56 SRAM inputs, 851 s
     - not run
   * - ``size``, ``structure``
     - pass
     - pass
   * - ``crossings``
     - fail on ``u_regs.u_request_sync``, see below
     - the same
   * - ``faults`` (``respin_hook_missing``)
     - pass
     - not run

The ``rtl`` failure is the base's. The base configuration on the unchanged
``route_16`` database fails with the same counts (2,459 registers, 56 SRAM
inputs, 1,006 s), and the lists of points differ only in which register of
an unmatched group is named. None of the points lies in either change. The
``crossings`` failure is the base's as well: chain 4 ends on the third
stage of the request synchronizer, which the base configuration reports on
the same ``route_16`` database::

   fail synchroniser/u_regs.request_toggle: u_regs.request_toggle to u_regs.u_request_sync.sync_meta: stage 3 of 4 (u_regs.u_request_sync.g_middle.sync_middle[1]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_regs.u_request_sync.sync_out

With placement parasitics at the slow corner, the new flops have 5.90 ns
(``long_echo_set``) and 3.99 ns (``LONG_ECHO``) of setup slack, and the
``long_echo_set`` stages carry 25 to 73 fF each.

Routing trial
-------------

The trial ran ``eco/respin.tcl`` on four threads. Global routing of the
changed nets took seconds. The detailed router's pin access took 15 min 50 s
for 39,752 groups, and its first pass ended with markers all over the die::

   [INFO DRT-0199]   Number of violations = 845.
   Viol/Layer      Metal1 Metal2 Metal3
   Metal Spacing      609    229      1
   Recheck              0      0      1
   Short                0      3      2

Each pass took about 13 min, and the next two passes left 835 and 836
markers. A second attempt with the fill removed before routing gave the
same 845, so the fill is not the cause. All 835 markers of the last pass are
Metal1 and Metal2 spacing between wires of the base (670 of them name a
clock net). Their cause is not known. The base's own route had ended with
none, and none lies on a net that the trial touched. An uncapped
route could run up to 64 passes, so ``eco/respin.tcl`` caps the router at
``RESPIN_ROUTE_PASSES`` passes and fails only on markers whose sources name
a changed net or cell.

The third attempt, with the cap at two passes, ran to the end::

   Respin: 835 router markers, 0 of them on changed nets or cells
   Respin: every cell in place, every connection read back
   [INFO ANT-0002] Found 2 net violations.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (4 threads)
     - Result
   * - global route of the changed nets
     - seconds
     - 2 nets lost their wires, 2 new
   * - pin access
     - 15 min 50 s
     - 39,752 groups
   * - two router passes
     - 25 min
     - 835 markers, none on a changed net or cell
   * - final report (``do-6_report``)
     - 10 min 6 s
     - SPEF and netlist written
   * - GDS (``do-gds``)
     - 31 s
     -
   * - ``frozen`` against ``route_5``'s ``6_final.odb``
     - 311 s
     - pass, 0 cells added, removed, resized or moved, 448 nets rerouted
   * - ``routing`` of the sign-off command
     - 1,547 s
     - pass, 0 router violations
   * - ``make xor`` against ``route_5``'s GDS
     - 95 s
     - pass on 9 layers

The sign-off command's own routing check finds none of the 835 markers. The
448 rerouted nets are far more than the four changed ones, because the
router's passes rip up and route again the wires around each of its
markers. They stay on the metal layers, as the XOR shows. The antenna count
is the base's own (2 nets in ``signoff_3``).

Not done
--------

The respin has not run on a routed database of the frozen RTL, so its
router markers, antennas, timing, GDS and ``make xor`` are still open, as
are the ``rtl`` and ``crossings`` failures of the base that it inherits.

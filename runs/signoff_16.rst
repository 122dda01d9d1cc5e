signoff_16: the estimator change laid out, with the ECO's clock steps
=====================================================================

``signoff_15`` stopped at the tree stage on the store's write data, and
``d1892c0`` took the comparators' match out of that path. This run is
``make signoff`` from a clean checkout of ``fbbd76c`` (RTL of ``d1892c0``,
the timing ECO with the clock steps of ``0aeaccf``, the respin patches of
``b3394ae``) with an empty ``build/``, from 21:52 UTC. Nothing was changed
in the checkout during the run. Its bench is that of ``fbbd76c``, and
``lookup_lead`` and the core resets in guard 0's prune were added on main
after the run started.

Base layout
-----------

Times from the flow's logs (UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, floorplan
     - 21:54
     - 2 min
   * - placement
     - 22:06
     - 12 min
   * - tree stage
     - 22:27
     - 21 min
   * - global route
     - 23:25
     - 57 min (its timing repair 49 min)
   * - detailed route
     - 00:05
     - 40 min
   * - fill, final report, GDS
     - 00:14
     - 9 min

.. list-table::
   :header-rows: 1

   * - Stage
     - ``signoff_14`` (``82e2664``)
     - ``signoff_16`` (``fbbd76c``)
   * - cells after the floorplan step, area with SRAMs
     - 2,666,142 um2
     - 79,453 cells, 2,673,130 um2
   * - detailed placement
     - 2,792,119 um2
     - 93,365 cells, 2,800,140 um2
   * - tree stage
     - 2,949,693 um2, -0.02 ns, 912 hold buffers
     - 2,959,170 um2, -0.35 ns (``g_kept[*].u_gate/u_icg/GATE``), 1,283 hold buffers
   * - global route
     - 2,986,922 um2 (53.79%), 0 overflow, -0.095 ns
     - 3,000,700 um2 (54.04%), 0 overflow, -0.42 ns, hold -0.58 ns
   * - detailed route
     - 0 violations
     - 0 violations
   * - final report of the base (flow's corners)
     - not listed
     - setup +0.177 ns, hold -0.182 ns, 54.04%, 265 antenna diodes

Global route's worst setup endpoint is the scan enable into
``u_regs/u_core_reset_on_apb_sync``, which the flow's SDC leaves free and
sign-off holds by case analysis; its worst hold is the shift path into
``u_merge/g_write[1].write_data[*]/SCD``, as in ``signoff_14``. The tree
stage's -0.35 ns on the store entries' clock-gate enable, which reads
+0.26 ns at slow alone with placement parasitics, was gone by the final
report. The base's routed database is ``route_30``. Both are left to the ECO, which also takes hold buffers out
down to 53.7% before its own repairs.

Timing ECO (``eco_23``)
-----------------------

The ECO read -0.22 ns of setup and -0.16 ns of hold on its own extraction
before its first round. It rebuilt the three history write trees, took 832
of 1,378 hold buffers out (54.05% to 53.81%), sized two register clock
drivers and six drivers over a limit, and buffered four drivers without a
larger size. Two rounds were needed:

::

    ECO: round 1 leaves 0 pins over a slew, clock slew or capacitance limit, setup -0.038 ns, hold -0.021 ns, 0 antenna nets
    ECO: round 2 leaves 0 pins over a slew, clock slew or capacitance limit, setup 0.078 ns, hold 0.049 ns, 0 antenna nets
    ECO: utilization 53.92%

The SRAM lead step took two buffers out above ``clkbuf_leaf_55_clk``,
which clocks ``u_fb[1]`` and ``u_fb[2]``, and one above ``u_fb[6]``, but it found no cell above ``u_fb[1]`` that
serves that clock alone, and predicted a lead of 0.139 ns for it. The
ECO ran from 00:14 to 01:20, and the respin from 01:22 to 01:37.

Respin (``respin_11``)
----------------------

The respin on ``eco_23``: Change A moves the 26 data inputs of
``g_average_threshold[0..12].u_select`` one bit down and ties the top one
to a spare's net, with no spare gate, and Change B takes 15 gates and 2
flops from spares (three of them repeaters toward
``spare_u_merge_0_27``). 77 pins were connected on 76 nets, with 0 router
markers and every cell in place. The XOR against ``eco_23`` found no
difference below Metal1 on 9 layers.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Base ``ceq_top`` (``eco_23``)
     - Respin ``ceq_top_respin`` (``respin_11``)
   * - ``signoff run``
     - **SIGNOFF PASS**, 29 passed
     - **SIGNOFF PASS**, 30 passed
   * - func setup, slow / typ / fast
     - +0.078 / +1.350 / +1.882 ns
     - +0.079 / +1.350 / +1.882 ns
   * - func hold, slow / typ / fast
     - +0.174 / +0.103 / +0.050 ns
     - +0.174 / +0.104 / +0.050 ns
   * - shift setup, slow / typ / fast
     - +3.160 / +5.512 / +6.732 ns
     - +3.156 / +5.510 / +6.731 ns
   * - outline utilization
     - 53.92%
     - 53.92%
   * - power at typ, from the workload
     - 60.49 mW
     - 60.49 mW
   * - static IR drop, VDD / VSS
     - 0.09% / 0.12%
     - 0.09% / 0.12%
   * - mutants (all, control)
     - pass, survivors ``move_pending`` (all), ``mark_valid`` and ``u_request_sync``'s first stage (control)
     - pass, survivors ``move_pending`` (all) and ``u_request_sync``'s first stage (control)
   * - clock skew over the registers, slow / typ / fast (``make clock-report``)
     - 0.671 / 0.454 / 0.382 ns
     - 0.673 / 0.455 / 0.383 ns

The base's figures line reads:

::

    figures: bench_frame_cycles=48459 bench_eq_latency_cycles=12 synth_cells=81921 die_area_um2=5.5935e+06
    core_area_um2=5.5532e+06 cell_area_um2=1.6435e+06 wire_length_um=5.4583e+06 power_mw=60.492 period_ns=8.695
    setup_slack_ns=0.078154 hold_slack_ns=0.049994 timed_endpoints=52907 exceptions=16 excepted_endpoints=416
    max_delays_ns=8.695 outline_utilization=0.53923
    SIGNOFF PASS ceq_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The power at typ rose from 53.21 mW (``signoff_14``) to 60.49 mW. The
workload of the bench changed with the estimator (guard 0 is processed
after the reset, and iteration 1 decouples), so the two figures do not
come from the same activity, and the cause of the rise was not split up.

The project's own checks
------------------------

The floorplan, spare map, port registers, wells, merge cone, scan shift
through all eight chains and the four-state reset check passed on both
revisions. ``make clock-report`` failed on both, as it did on every
earlier layout:

::

    FAIL: u_framebuf/u_fb[1].u_sram/u_macro/A_CLK leads its 57 pin-band registers by 0.029 ns, under 0.250 ns
    FAIL: clk skew 0.671 ns over the registers exceeds 0.300 ns

The skew of 0.671 ns at slow is within the 0.805 ns wanted of this layout
(``signoff_14``: 0.946 ns) and still over the plan's 0.3 ns. ``u_fb[1]``
now leads its pin band by 0.029 ns at slow (``signoff_14``: 0.303 ns
behind), and every other SRAM clock leads by 0.252 ns or more. Its clock
shares ``clkbuf_leaf_55_clk`` with ``u_fb[2]``, so the ECO's lead step
could not take more cells out for it alone. The read paths out of
``u_fb[1]`` meet setup at sign-off, so the short lead costs no slack
here. Because of these two misses, ``make signoff`` ended with a
non-zero status at 02:35, after both sign-off runs had finished.

The respin's mutant run set control mutant 95 aside by rule and redrew
it, and its survivors are ``move_pending`` (all) and ``u_request_sync``'s
first stage (control). The base's run also left ``mark_valid`` (control).
Each is listed in the bench notes with its reason.

Not run
-------

The kit's extra DRC decks were left out, as in every run above 10,000
cells. No power figure was made on the activity of ``signoff_14``'s
bench, so the rise in power has no split by cause.

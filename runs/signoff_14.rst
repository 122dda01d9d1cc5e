signoff_14: the repaired RTL on a die within 5.6 mm2, with more setup margin for the respin
===========================================================================================

``signoff_13`` laid out the repaired RTL and failed the goal ``die_area_um2``
(5.637 mm2 against 5.6) on both revisions, and the respin missed setup by
1 ps at slow on ``u_merge/aligned_copy[30]``, which the base's ECO had left
at +0.002 ns. Three changes went into this run:

- ``flow/floorplan.tcl`` caps the die at 5.595 mm2 by taking rows off the
  core, and the margin at the north and south edges is one row (3.78 um)
  instead of two. With two rows the cap left 508 rows (5.531 mm2 of core),
  where ``signoff_13``'s cells read about 54.1% before the ECO; one row
  leaves 509: core 2,886.24 by 1,924.02 um (5.553 mm2), die 2,895.84 by
  1,931.58 um (5.594 mm2).
- ``flow/eco.tcl`` buffers, on the worst path of each endpoint within
  0.4 ns, every driver that has no larger size and takes more than 0.6 ns
  (the ``sg13g2_o21ai_1`` at ``u_merge/aligned_copy[30]`` drove 121.5 fF in
  1.54 ns, and the flop's setup time read 0.665 ns behind its 1.83 ns slew),
  and goes on for up to three rounds while setup is under 0.02 ns.
- ``flow/macros.tcl`` blocks the gap between back-to-back macros, which
  the first start below found.

First start: a row between two macros
-------------------------------------

``make signoff`` from a clean checkout of ``06c9625`` (the floorplan change
alone) with an empty ``build/``, from 04:00 UTC; ``flow/eco.tcl`` was
brought to ``65aa4be`` in the checkout during placement. The floorplan gave
509 rows. Detailed placement read 50.28%. The tree stage ended at -0.372 ns
(``u_regs/apb_prdata[19]``, the scan enable of an APB register, which the
flow's SDC leaves free) and hold at +0.05 ns. Global route then stopped:

::

    Metal2          374162        152627           40.79%             0 /  1 / 154
    Metal3          658880        291396           44.23%             1 /  0 / 86
    Metal4          926565        136528           14.73%             0 /  1 / 147
    Metal5         1092184        168466           15.42%             1 /  0 /  1
    Total          3051791        749017           24.54%             2 /  2 / 388
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 388 overflows lay over ``u_fb3`` and ``u_fb6`` in the west
stack (x 281 to 792 um, y 893 to 1,289 um), each a cell with horizontal
capacity 0. The nets on them (``u_framebuf/_0124_``, ``_0603_``, ``_0621_``,
``net3485``, ``net4078``) each had a pin at y 1,094 um: cells in the 8.12 um
gap between the back-to-back pair (``u_fb3`` up to 1,090.34 um, ``u_fb6``
from 1,098.46 um). With the core's bottom edge at 3.78 um, the row from
1,092.42 to 1,096.20 um lay clear of both 2 um halos, and its cells' wires
could leave only over the macros. With the edge at 7.56 um (``signoff_13``)
no row fitted there. ``82e2664`` blocks each such gap whole. The run was
started again in the same folder at ``82e2664``; since stages follow their
sources' content, synthesis and the floorplan step were kept and every stage
from macro placement on was built again.

``route_29``: ``make signoff`` at ``82e2664``
---------------------------------------------

Times from the flow's logs (UTC):

::

    macro placement to detailed placement   04:58 - 05:14
    tree stage                              05:14 - 05:31
    global route                            05:31 - 05:48
    detailed route, fill, final             05:48 - 06:27

Detailed placement read 50.28%. The tree stage ended at -0.021 ns of setup
(``u_regs/held_data[10]``, a scan enable that the flow's SDC leaves free)
and hold +0.05 ns, with 912 hold buffers (+0.5% of area). Global route
ended with 0 overflow, setup -0.095 ns (``u_canceller/tfm_req_q[9]``) and
53.79% utilization. Detailed routing ended with 0 violations.

``eco_19``: the setup buffers on delay cells, stopped
-----------------------------------------------------

The ECO (``flow/eco.tcl`` of ``d8d614c``, with the 53.7% target) read
setup +0.06 ns and hold -0.10 ns before its edits, then:

::

    ECO: 345 of 1278 hold buffers with slack to spare taken out; utilization 53.80% -> 53.70%
    ECO setup: u_framebuf/_1524_ (sg13g2_nor2_2) takes 1.118 ns on a path at 0.138 ns; eco_setup_0 takes its 3 loads
    ECO setup: u_framebuf/_1996_ (sg13g2_o21ai_1) takes 1.308 ns on a path at 0.295 ns; eco_setup_7 takes its 1 loads
    ECO setup: 12 drivers without a larger size buffered on paths under 0.4 ns
    [INFO RSZ-0032] Inserted 453 hold buffers.
    ECO: round 1 leaves 3 pins over a slew, clock slew or capacitance limit, setup 0.161 ns, hold -0.005 ns, 1 antenna nets
    ECO setup: u_merge/hold11932 (sg13g2_dlygate4sd3_1) takes 0.631 ns on a path at 0.161 ns; eco_setup_12 takes its 1 loads
    ECO setup: u_merge/hold12038 (sg13g2_dlygate4sd3_1) takes 0.876 ns on a path at 0.161 ns; eco_setup_14 takes its 1 loads
    ECO setup: 6 drivers without a larger size buffered on paths under 0.4 ns
    ECO: round 2 leaves 0 pins over a slew, clock slew or capacitance limit, setup -0.087 ns, hold 0.042 ns, 0 antenna nets

The first round's twelve buffers took setup from the sizing's reach to
+0.161 ns after the route. In the second round the step took five of the
hold buffers that round 1 had put on two ``u_merge`` paths for drivers of
long wires: a delay cell's delay does not follow its load, so each buffer
only added to the path. The run was stopped in round 3, since the step
would have buffered the same cells again. ``bf77bae`` leaves delay cells
and any driver whose net already drives only a buffer of the step, and
``make signoff`` was started again in the same folder: every stage up to
``route_29``'s final database was kept, and the ECO ran from its start.

``eco_20``: the timing ECO at ``bf77bae``
-----------------------------------------

The ECO ran from 08:00 to 09:25 UTC. Its first round repeated ``eco_19``'s
(the same 345 hold buffers out, the same twelve setup buffers, 453 hold
buffers in, 939 cells added, resized or moved). The rounds:

::

    ECO: round 1 leaves 3 pins over a slew, clock slew or capacitance limit, setup 0.161 ns, hold -0.005 ns, 1 antenna nets
    ECO setup: u_merge/_19564_ (sg13g2_nand4_1) takes 0.891 ns on a path at 0.357 ns; eco_setup_12 takes its 1 loads
    ECO: 56 cells added, resized or moved
    ECO: round 2 leaves 3 pins over a slew, clock slew or capacitance limit, setup 0.159 ns, hold 0.048 ns, 0 antenna nets
    ECO setup: u_merge/_24733_ (sg13g2_nor2_2) takes 0.623 ns on a path at 0.388 ns; eco_setup_13 takes its 2 loads
    ECO: 2 cells added, resized or moved
    ECO: round 3 leaves 3 pins over a slew, clock slew or capacitance limit, setup 0.159 ns, hold 0.050 ns, 0 antenna nets
    ECO: utilization 53.86%

The three pins left over a limit in every round are register clock pins
behind ``clkbuf_3_7__f_u_merge/g_write[1].low_clock``, a ``sg13g2_buf_16``
that has no larger size; the ECO reads them against 0.15 ns at either
corner, where sign-off holds clock slew at the typical corner. The ECO's own
SRAM lead step found two frame-buffer clocks behind their pin bands, with
no chain buffer of their own to take out:

::

    Clock skew: u_framebuf/u_fb\[1\].u_sram/u_macro leads its 58 pin-band registers by -0.319 ns (predicted) after 0 cells taken out, short of the lead, with no cell left that serves its clock alone
    Clock skew: u_framebuf/u_fb\[2\].u_sram/u_macro leads its 59 pin-band registers by -0.074 ns (predicted) after 0 cells taken out, short of the lead, with no cell left that serves its clock alone

Every other SRAM clock leads by 0.483 to 0.927 ns.

The base's sign-off run on ``eco_20`` (``build/signoff-eco.log``) failed
one check:

::

    FAIL  clocks       14 of 16 items passed, 733 s
            fail slew/func/typ_1p20V_25C: 178.07 ps (at most 150), u_merge/g_write[1].low_half[30]$_DFF_P_/CLK; 3 of 11305 pins over
            fail slew/shift/typ_1p20V_25C: 178.07 ps (at most 150), u_merge/g_write[1].low_half[30]$_DFF_P_/CLK; 3 of 11305 pins over
    PASS  slack        36 of 36 items passed, 415 s
    PASS  lvs          10 of 10 items passed, 1172 s
    PASS  routing      6 of 6 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1373 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_frame_cycles=48874 bench_eq_latency_cycles=12 synth_cells=80715 die_area_um2=5.5935e+06 core_area_um2=5.5532e+06 cell_area_um2=1.6399e+06 wire_length_um=5.3631e+06 power_mw=53.206 period_ns=8.695 setup_slack_ns=0.23601 hold_slack_ns=0.04825 timed_endpoints=52884 exceptions=16 excepted_endpoints=416 max_delays_ns=8.695 outline_utilization=0.53858
    SIGNOFF FAIL ceq_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, record

The die goal passes (5.594 mm2) and utilization reads 53.86%. Setup has
0.236 ns to spare at slow, where ``eco_18`` had 0.002 ns:

.. list-table:: Worst slack of each mode and corner on ``eco_20`` (ns), from the sign-off run's timing reports
   :header-rows: 1

   * - Check
     - slow
     - typ
     - fast
   * - ``func`` setup
     - +0.236
     - +1.270
     - +1.824
   * - ``func`` hold
     - +0.173
     - +0.100
     - +0.048
   * - ``shift`` setup
     - +4.255
     - +6.070
     - +7.079
   * - ``shift`` hold
     - +0.173
     - +0.100
     - +0.048

The three pins over the clock slew limit are the ones that the ECO left in
each round: registers of ``u_merge/g_write[1]`` behind
``clkbuf_3_7__f_u_merge/g_write[1].low_clock``, a ``sg13g2_buf_16`` of the
write tree that the ECO rebuilds beside its registers. The ECO mends clock
slew only by sizing a driver up, and this one has no larger size. In
``signoff_13`` the same tree passed. Splitting that leaf net, or letting the
rebuild cap its leaves' spread, is the next step; it was not tried.

The project's own checks on the base: the four-state reset check, scan
shift through 8 chains (11,305 flops), the floorplan check, ``spare-map``
(2.10%, 34,401 of 1,639,902 um2), ``port-flops``, ``wells`` and ``cone``
pass; ``make clock-report`` fails at slow:

::

    FAIL: u_framebuf/u_fb[2].u_sram/u_macro/A_CLK leads its 59 pin-band registers by -0.074 ns, under 0.250 ns
    FAIL: u_framebuf/u_fb[1].u_sram/u_macro/A_CLK leads its 58 pin-band registers by -0.303 ns, under 0.250 ns
    FAIL: clk skew 0.946 ns over the registers exceeds 0.300 ns

``respin_10`` on ``eco_20``: Change A on no spare gate (26 data inputs of
the threshold selects moved one bit down), Change B on 16 gates and 2
flops, 79 pins connected, 80 nets touched, 0 router markers, every cell in
place. Its hand-off views were built. Its XOR, own checks and sign-off run
were still running when the session ended at about 10:10 UTC, so none of
them is reported; it carries the base's clock tree unchanged.

What was not done: neither revision is signed off. The clock slew of the
rebuilt write tree, the respin's sign-off run and the clock skew remain.

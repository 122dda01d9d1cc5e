signoff_12: the respin's hold fix, the cause of the clock skew trial's false reading, and the balance inside the ECO
==================================================================================================================

Runs of this record, in order. The last, ``route_27`` to ``respin_8``, is the
record run: both revisions sign off in one ``make signoff`` from a clean
checkout.

``respin_6``: the respin on ``eco_12`` with a hold buffer on Change B's set flop
-------------------------------------------------------------------------------

``respin_5`` missed hold by 0.0006 ns at the fast corner from
``u_merge/index[69]`` to ``spare_u_merge_10_32/D``, Change B's set flop, over
a path of two spare gates. ``eco/respin_map.tcl`` now takes a free spare
``sg13g2_buf_2`` beside that flop (``spare_u_merge_10_31``, 38 um from it)
and puts it in front of its D input. ``make respin`` on ``eco_12``'s final
database (the main checkout, 14 threads):

::

    Respin B: 15 gates and 2 flops from spares
    Respin: 77 pins connected, 75 nets touched
    Respin: 0 router markers, 0 of them on changed nets or cells
    Respin: every cell in place, every connection read back

``make signoff-respin`` then ran the respin's whole sign-off run alone
(``-j 8``), beside nothing else:

::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS ceq_top_respin: 31 passed; not applicable: rebuilt, levels, record

The main checkout has the locked limits beside it, so ``lock`` ran and
passed here, where the clean checkouts report it as not applicable. Of the
project's own checks in that target, the XOR could not run (the main
checkout's build folder held no base GDS of ``eco_12``; the clean run below
runs it), and ``make clock-report`` failed as on the base (skew 0.810 ns,
``u_fb[6]`` lead 0.198 ns); the others passed.

Clock skew probe on ``eco_12``
------------------------------

The trial ``eco_11`` (``signoff_11``) read its first round's result as 2.595
to 3.580 ns where it had predicted 3.306 to 3.752 ns. The probe repeated that
round on ``eco_12``'s final database and its extraction, in scratch sessions
outside the flow, with ``flow/clock_skew.tcl`` of ``1dff1f7``:

1. The balance alone, with a list of every net's loads before and after.
   The SRAM lead step took ``delaybuf_184_clk`` and ``delaybuf_183_clk`` out
   of ``u_fb[6]``'s clock. The balance moved ``delaybuf_241_clk`` from the
   output of ``wire9923`` (the buffer at the ``clk`` pin) onto the ``clk``
   port's own net, moved ``clkbuf_1_1_0_clk`` up past ``delaybuf_240_clk``
   (taken out) and ``delaybuf_226_clk`` up past ``clkbuf_2_0_1_clk``, and
   inserted 37 delay cells. It read 3.169 to 3.951 ns and predicted 3.299 to
   3.837 ns (0.538 ns).
2. The same edits with the ECO's incremental global route, detailed route
   (6 threads) and extraction, read in the same session as the trial reads
   them: 2.401 to 3.458 ns, the trial's false early shift again.
3. ``scripts/clock_report.tcl`` on that routed probe database, in a session
   of its own, at slow:

   ::

       other registers   10940   3.288   3.867   3.503   0.579
       port registers      189   3.524   3.702   3.588   0.178
       pass: u_framebuf/u_fb[6].u_sram/u_macro/A_CLK leads its 67 pin-band registers by 0.424 ns
       FAIL: clk skew 0.579 ns over the registers exceeds 0.300 ns

   So the tree came out as predicted, within its error: read at the ECO's
   scale of capacitance (1.12) by the new ``flow/clock_arrivals.tcl``, the
   registers lay 0.171 ns later than predicted on average, with a standard
   deviation of 0.047 ns, from 3.402 to 3.964 ns (1st percentile 3.420, 99th
   3.764). Every SRAM clock led its pin band by at least 0.42 ns.
4. The cause of the false reading: in a session on the routed probe database
   with its extraction, the arrival at ``delaybuf_241_clk/A`` read 0.254 ns;
   after ``set_load 0.05`` on the ``clk`` net it read 0.105 ns, and after
   ``set_load 0``, 0.041 ns. OpenSTA lets a net's ``set_load`` stand in
   place of its parasitics, and the trial's lumped loads, set back to 0 once
   the nets were routed, left every changed clock net with no wire at all,
   however often it was extracted again. A net made anew under the same name
   kept the lumped value too. The ECO's own post-route readings of the
   rebuilt write trees (``flow/clock_rebuild.tcl``) have had the same fault
   since the ECO first rebuilt them; sign-off reads its own extraction and
   was not affected.

The fix is in the trial patch ``flow/trials/eco_clock_skew.patch``, which
the flow does not apply: each extraction gives every lumped clock net a
lumped load equal to its extracted capacitance (1.12 times for setup, 0.88
times for hold), in place of 0, and the clock skew balance reads its
arrivals after the first round from ``flow/clock_arrivals.tcl``, in a
session of its own on the round's extraction. The balance no longer moves a
subtree onto a port's net. The ECO of the flow keeps only the SRAM lead
step, with no lumped load.

``eco_13``: the trial patch on ``route_25``
-------------------------------------------

The ECO with the trial patch applied ran in a scratch checkout on
``route_25``'s final database (6 threads, at low priority beside other
runs). Its rounds, as its log gave them:

.. list-table::
   :header-rows: 1

   * - Round
     - Hold buffers
     - Skew after the round's route (range, ns)
     - Setup (ns)
     - Hold (ns)
     - Predicted skew of the next balance (ns)
   * - 1
     - 740 of 1,378 candidates taken out (53.98 to 53.76%), then 706
       inserted
     - 0.589 (3.154 to 3.743)
     - -0.112
     - +0.006
     - 0.341
   * - 2
     - 255 inserted
     - 0.339 (3.332 to 3.672)
     - +0.046
     - +0.013
     - 0.276
   * - 3
     - 90 inserted
     - not read: the machine was shut down in the round's final extraction
     -
     -
     -

The balance brings the skew down round by round, but each round's hold
repair adds buffers where it moves arrivals together: 1,051 over three
rounds against 740 taken out in the first, which puts the utilization near
54.07% against the bound of 54%. Its log was lost with the machine; the
figures above were read from it while it ran.

``route_26`` to ``respin_7``: a clean ``make signoff`` of ``580dce8``
------------------------------------------------------------------------

``make signoff`` ran from a clean checkout of ``580dce8``. ``route_26``
came out byte for byte the same as ``route_25`` (the same MD5 of its final
database). The ECO ``eco_14`` ended after one round with setup +0.271 ns,
hold +0.033 ns and 318 hold buffers inserted; its SRAM lead step took
``delaybuf_184_clk`` and ``delaybuf_183_clk`` out of ``u_fb[6]``'s clock
(predicted lead 0.410 ns). The respin ``respin_7`` was built and its
sign-off checks had begun (the four-state reset check passed, and scan
shifted through all 8 chains) when the machine was shut down; the run had
no verdict, and its logs were lost.

``route_27``, ``eco_15``, ``respin_8``: ``make signoff`` from a clean checkout of ``9e1c65c``
-----------------------------------------------------------------------------------------------

The machine was replaced before the next session, and ``make signoff`` ran
again from a clean checkout of ``9e1c65c`` (``580dce8`` with the trial's
reader of arrivals, which the flow does not call) with an empty ``build/``,
from 02:48:42 to 05:48:36 UTC, 3 h 00 min as one command. For the last
1 h 33 min the trial ``eco_16`` below ran beside it at low priority. Times
from the flow's logs:

::

    synthesis to detailed placement   02:48 - 03:00
    tree stage                        03:00 - 03:17
    global route                      03:17 - 03:32
    detailed route, fill, final       03:32 - 04:15
    timing ECO (eco_15)               04:15 - 04:49
    respin (respin_8)                 04:49 - 05:04
    base checks and sign-off run,
    hand-off views of both revisions  05:04 - 05:26
    respin checks and sign-off run    05:26 - 05:48

``route_27``'s final database has the MD5 sum of ``route_25``'s
(``3de20d00...``): the clean runs rebuild the same routed database from
committed files. ``eco_15`` ended after one round:

::

    ECO: 598 of 1378 hold buffers with slack to spare taken out; utilization 53.98% -> 53.80%
    Clock skew: u_framebuf/u_fb\[6\].u_sram/u_macro leads by 0.195 ns; u_framebuf/u_fb\[6\].u_sram/delaybuf_184_clk (sg13g2_buf_16) taken out of its clock
    Clock skew: u_framebuf/u_fb\[6\].u_sram/u_macro leads by 0.309 ns; u_framebuf/u_fb\[6\].u_sram/delaybuf_183_clk (sg13g2_buf_16) taken out of its clock
    Clock skew: u_framebuf/u_fb\[6\].u_sram/u_macro leads its 67 pin-band registers by 0.410 ns (predicted) after 2 cells taken out
    ECO: 703 cells added, resized or moved
    ECO: round 1 leaves 0 pins over a slew, clock slew or capacitance limit, setup 0.271 ns, hold 0.033 ns, 0 antenna nets
    ECO: utilization 53.90%

``respin_8`` on ``eco_15``: Change A on no spare gate (26 data inputs of
the threshold selects moved one bit down, the top select's two inputs on
the spare tie ``spare_u_sched_0_28``), Change B on 15 gates and 2 flops, 77
pins connected, 75 nets touched, 0 router markers, every cell in place.

The base's sign-off run (``build/signoff-eco.log``):

::

    PASS  slack        36 of 36 items passed, 442 s
    PASS  lvs          10 of 10 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 1086 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ceq_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The respin's (``build/signoff-respin.log``):

::

    PASS  frozen       5 of 5 items passed, 363 s
    PASS  slack        36 of 36 items passed, 626 s
    PASS  lvs          10 of 10 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1136 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS ceq_top_respin: 30 passed; not applicable: lock, rebuilt, levels, record

.. list-table:: Worst slack of each mode and corner (ns), from the two sign-off runs
   :header-rows: 1

   * - Check
     - ``ceq_top`` slow / typ / fast
     - ``ceq_top_respin`` slow / typ / fast
   * - ``func`` setup
     - +0.271 / +1.332 / +1.868
     - +0.273 / +1.333 / +1.869
   * - ``func`` hold
     - +0.156 / +0.106 / +0.041
     - +0.155 / +0.105 / +0.040
   * - ``shift`` setup
     - +3.732 / +5.794 / +6.897
     - +3.785 / +5.823 / +6.914
   * - ``shift`` hold
     - +0.156 / +0.106 / +0.041
     - +0.155 / +0.105 / +0.040

The worst ``func`` hold at fast starts at ``u_merge/aligned_copy[27]``,
+0.041 ns against +0.048 ns on ``eco_12`` (``signoff_11``); the ECO differs
from ``eco_12`` by the SRAM lead step, and the path's change was not traced
further. Both runs: no slew, capacitance, fanout, clock
slew (88.0 ps at typ) or antenna miss, no DRC marker in 590 rules, LVS with
692,933 instances compared, IR drop 0.108% on VSS, utilization 0.53895, die
5.593 mm2; power 53.08 mW (base) and 53.20 mW (respin) at typ.

The project's own checks, from ``make signoff``'s log: four-state reset
check and scan shift through all 8 chains pass on both revisions, the XOR
passes with no difference below Metal1 on 9 layers, ``make spare-map``,
``port-flops``, ``wells`` and ``cone`` pass on both, and ``make
clock-report`` fails on both at slow, on the skew alone:

::

    base:   other registers   10940   3.056   3.861   3.328   0.805
            pass: u_framebuf/u_fb[6].u_sram/u_macro/A_CLK leads its 67 pin-band registers by 0.395 ns
            FAIL: clk skew 0.805 ns over the registers exceeds 0.300 ns
    respin: other registers   10940   3.051   3.861   3.327   0.810
            FAIL: clk skew 0.810 ns over the registers exceeds 0.300 ns

Every SRAM clock leads its pin band by 0.395 to 0.986 ns at slow (0.394 on
the respin), where ``eco_12`` had ``u_fb[6]`` at 0.199 ns. The skew is 0.516
and 0.380 ns at typ and fast, where the report sets no limit. ``make
signoff`` therefore exits with status 2 after every other stage and check
has passed. The hand-off views of both revisions were built, each with its
manifest.

``eco_16``: the trial with hold buffers taken out in every round, on ``route_27``
-------------------------------------------------------------------------------------

``eco_13`` took hold buffers out only in its first round, before the
balance. This trial ran ``flow/trials/eco_clock_skew.patch`` with one more
edit, in a scratch checkout on a copy of ``route_27``'s build (the same
database as ``route_25``), with the flow's 14 threads, at low priority
beside ``signoff_12`` until that ended. After each round's balance and
legalization, the ECO's own removal of hold buffers with slack to spare ran
again, down to the same 53.5% target:

::

    clock_skew_fresh_clear
    detailed_placement
    eco_recover_hold_buffers $eco_utilization_target $eco_hold_margin 0.05
    eco_clock_slew $eco_clock_slew_limit 3

Its log:

::

    ECO: 740 of 1378 hold buffers with slack to spare taken out; utilization 53.98% -> 53.76%
    Clock skew clk: 11129 registers 3.165 to 3.866 ns (skew 0.702), median 3.416, 1st percentile 3.271, 99th 3.687; window 3.321 to 3.561 ns, 465 above it, 1462 below it
    Clock skew clk: 3 clock inputs moved up (2 cells taken out), 38 delay cells inserted; predicted registers 3.306 to 3.752 ns (skew 0.446), 3 s
    ECO: 488 of 763 hold buffers with slack to spare taken out; utilization 53.76% -> 53.62%
    [INFO RSZ-0032] Inserted 706 hold buffers.
    ECO: round 1 leaves 0 pins over a slew, clock slew or capacitance limit, setup -0.117 ns, hold -0.007 ns, 0 antenna nets, clock skew 0.607 ns over the registers (3.145 to 3.751)
    ECO: round 2
    Clock skew clk: 5 clock inputs moved up (1 cells taken out), 22 delay cells inserted; predicted registers 3.297 to 3.559 ns (skew 0.262), 4 s
    ECO: 142 of 513 hold buffers with slack to spare taken out; utilization 53.83% -> 53.79%
    [INFO RSZ-0032] Inserted 310 hold buffers.
    ECO: 848 nets on changed cells, scan links, joined hold nets and the marked net
    Signal 11 received

The second removal took out 488 more buffers in the first round, and the
first round ended at 53.83% where ``eco_13``'s first round inserted the same
706 from 53.76%. Its first round read about as ``eco_13``'s did (skew 0.607
against 0.589 ns, setup -0.117 against -0.112 ns, hold -0.007 against
+0.006 ns). In its second round OpenROAD stopped on a segmentation fault
after the ECO had listed the nets to route again, in the removal of their
wires or in the incremental global route that follows; the same steps had
passed in the first round. The binary has no symbols, and the cause was not
found. The trial was then started again with the patch alone (``eco_17``,
below), so as to read the third round that ``eco_13`` lost.

``eco_17``: the trial patch alone on ``route_27``
--------------------------------------------------

``flow/trials/eco_clock_skew.patch`` alone, in the same scratch checkout on
``route_27`` (final database MD5 ``3de20d00...``, as ``route_25``), 14
threads, alone on the machine. Its first two rounds gave ``eco_13``'s
figures to the last digit; the third, which ``eco_13`` lost, read later
than its prediction:

.. list-table::
   :header-rows: 1

   * - Round
     - Balance: predicted skew (range, ns)
     - Hold buffers inserted
     - After the round's route: skew (range, ns)
     - Setup (ns)
     - Hold (ns)
   * - 1
     - 0.446 (3.306 to 3.752)
     - 706 (after 740 taken out)
     - 0.589 (3.154 to 3.743)
     - -0.112
     - +0.006
   * - 2
     - 0.341 (3.283 to 3.623)
     - 255
     - 0.339 (3.332 to 3.672)
     - +0.046
     - +0.013
   * - 3
     - 0.276 (3.380 to 3.656)
     - 90
     - 0.379 (3.380 to 3.759)
     - +0.138
     - +0.016

::

    ECO: round 3 leaves 0 pins over a slew, clock slew or capacitance limit, setup 0.138 ns, hold 0.016 ns, 0 antenna nets, clock skew 0.379 ns over the registers (3.380 to 3.759)
    ECO: utilization 54.08%

After three rounds the skew is 0.379 ns against the 0.3 ns target, and the
utilization 54.08% against the goal's 54%, so the trial would fail
``outline_utilization`` as it stands. The third round's late end came out
0.103 ns later than predicted, where the first two rounds' late ends came
out 0.009 ns earlier and 0.049 ns later than predicted; which registers moved was not read before
the run was stopped. The run was stopped after its ECO had written its
database, before the final report and GDS, so neither a clock report nor a
sign-off run was made on it. What it shows: the balance takes the skew from
0.805 to 0.34 to 0.38 ns over two to three rounds with setup and hold met,
but its hold buffers (1,051 inserted against 740 taken out) cost 0.3 points
of utilization that the outline does not have, and a third round does not
bring the skew lower.

signoff_13: the RTL repairs laid out once more, with the respin redone on them
================================================================================

The RTL was opened for four repairs, each with a bench test that fails on
the frozen RTL of release 1.0 and passes on the repaired one: the
correlator's vector-merge adder kept only one carry of its low half, the
estimator stored the extension's image of a path and cancel 1 then took a
sequence that was never received out of the window, the equalizer's output
skid buffer never emptied after a demapper stall while pairs arrived every
cycle, and ``KEPT`` showed the counts of the iteration in progress. The
layout, the timing ECO and the metal-only respin were then built again in
one ``make signoff`` from a clean checkout.

First start: the image test on the average's path
-------------------------------------------------

``make signoff`` from a clean checkout of ``f180866`` reached the tree
stage. Its timing repair ended with the worst setup path at the new image
test:

::

    final |  0 | 296 | 35 | 0 |  72 | +0.1% | -1.965 | -385.5 | -931.8 | 2491 | u_merge/order_image$_DFF_P_/D
    final |  3 |1157 | 35 | 0 | 269 | +0.2% | -1.922 | -273.2 |  -96.7 |  565 | u_merge/order_image$_DFF_P_/D

A trial of the same flow on the RTL without the image test (the other three
repairs only) ended the tree stage at -0.952 ns on ``u_merge/order_last``.
The new tap's stored value came from the average's saturation and went on
through a magnitude adder and a compare in the same cycle. The run was
stopped in global route. ``22bbaec`` registers the two stored values, the
partner's slot and the test's valid, and compares them in the next cycle,
where the new tap's own mark already landed. The bench stays exact.

That trial also showed the first form of the equalizer repair at -0.754 ns
from the ``dmp_ready`` port to ``u_equalizer/rsp_ready``, since the count of
the output skid buffer went through the port's enable. The repair now counts
the buffer from its flops and sees a refusal a cycle late.

``route_28``, ``eco_18``, ``respin_9``: ``make signoff`` from a clean checkout of ``22bbaec``
------------------------------------------------------------------------------------------------

``make signoff`` ran from a clean checkout of ``22bbaec`` with an empty
``build/``, from 23:55:42 UTC. Times from the flow's logs:

::

    synthesis to detailed placement   23:55 - 00:08
    tree stage                        00:08 - 00:25
    global route                      00:25 - 00:39
    detailed route, fill, final       00:39 - 01:13
    timing ECO (eco_18)               01:13 - 02:07

The tree stage ended at -0.452 ns of setup (``u_regs/held_address[2]``,
the scan enable of a register crossing flop, which the flow's SDC leaves
free) and global route at -0.285 ns with 53.66% utilization. Detailed
routing ended with 0 violations. ``eco_18`` needed two rounds:

::

    ECO: 0 of 1215 hold buffers with slack to spare taken out; utilization 53.67% -> 53.67%
    Clock skew: u_framebuf/u_fb\[2\].u_sram/u_macro leads its 57 pin-band registers by 0.425 ns (predicted) after 0 cells taken out
    ECO: 954 cells added, resized or moved
    ECO: round 1 leaves 0 pins over a slew, clock slew or capacitance limit, setup -0.060 ns, hold 0.019 ns, 0 antenna nets
    ECO: 12 cells added, resized or moved
    ECO: round 2 leaves 0 pins over a slew, clock slew or capacitance limit, setup 0.002 ns, hold 0.040 ns, 0 antenna nets
    ECO: utilization 53.81%

The routed database before the ECO is already under the ECO's 53.8%, so no
hold buffer is taken out, and every SRAM clock leads its pin band by at
least 0.425 ns, so no chain buffer is taken out either. The setup margin of
the ECO's own reading is 2 ps, against 271 ps on ``eco_15``. The image test,
the equalizer's skid count and the 14-bit adder add about 8,000 um2 of
cells at placement.

The base's sign-off run (``build/signoff-eco.log``) failed on one goal:

::

    PASS  slack        36 of 36 items passed, 494 s
    PASS  gatesim      24 of 24 items passed, 495 s
    PASS  rtl          7 of 7 items passed, 614 s
    PASS  routing      6 of 6 items passed, 988 s
    PASS  lvs          10 of 10 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 1127 s
    PASS  mutants      2 of 2 items passed, 1248 s
            note: survivor 95 (control): rtl/ceq_sync.sv:18: u_regs.u_request_sync.sync_meta is never reset
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 5.6366e+06 (at most 5.6e+06)

.. list-table:: Worst slack of each mode and corner on ``eco_18`` (ns), from the sign-off run's timing
   :header-rows: 1

   * - Check
     - slow
     - typ
     - fast
   * - ``func`` setup
     - +0.002
     - +1.308
     - +1.862
   * - ``func`` hold
     - +0.174
     - +0.096
     - +0.040
   * - ``shift`` setup
     - +4.448
     - +6.166
     - +7.124
   * - ``shift`` hold
     - +0.174
     - +0.096
     - +0.040

IR drop reads 0.08% on VSS and 0.07% on VDD, and power 54.26 mW at typ
(53.08 mW in release 1.0). The run's last lines:

::

    figures: synth_cells=80715 die_area_um2=5.6366e+06 core_area_um2=5.5743e+06 cell_area_um2=1.6489e+06 power_mw=54.256 setup_slack_ns=0.001736 hold_slack_ns=0.039939 outline_utilization=0.53815
    SIGNOFF FAIL ceq_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, record

Cause of the die miss. ``flow/floorplan.tcl`` sizes the core from the
synthesized cell area with planned shares for spares and buffers, at 53.75%
utilization. The repaired RTL synthesizes to 80,724 cells (79,705 in release
1.0), and the core came out at 510 rows instead of 508: 2,891.52 by
1,927.80 um, a die of 2,901.12 by 1,942.92 um, 5.637 mm2. The routed design
then needed no hold buffer taken out (53.67% before the ECO, 53.81% after
it). The floorplan now takes rows off the core until the die is within
5.595 mm2, which gives back the 508 rows of release 1.0. No layout has used
the cap yet. With this run's cells, 508 rows read about 54.2% before the
ECO's removal of hold buffers with slack to spare, which has 1,215
candidates to bring it down to 53.8%.

The project's own checks on the base, from ``make signoff``'s log: the
four-state reset check and scan shift through all 8 chains pass,
``make spare-map`` (2.07% of the cell area), ``port-flops``, ``wells`` and
``cone`` pass, and ``make clock-report`` fails at slow on the skew alone:

::

    other registers   11047   3.090   4.091   3.387   1.002
    pass: u_framebuf/u_fb[2].u_sram/u_macro/A_CLK leads its 57 pin-band registers by 0.418 ns
    FAIL: clk skew 1.002 ns over the registers exceeds 0.300 ns

``respin_9`` on ``eco_18``: Change A on no spare gate (26 data inputs of
the threshold selects moved one bit down), Change B on 16 gates and 2 flops,
79 pins connected, 78 nets touched, 0 router markers, every cell in place.
The XOR finds no difference below Metal1 on 9 layers. The respin's sign-off
run (``build/signoff-respin.log``) failed on setup by 1 ps and on the same
die goal:

::

    PASS  frozen       5 of 5 items passed, 427 s
    FAIL  slack        35 of 36 items passed, 676 s
            fail setup/func/slow_1p08V_125C: -0.001019 ns (at least 0), u_merge/hist_word[49]$_DFF_P_/Q to u_merge/aligned_copy[30]$_DFF_P_/D; 1 of 23848 endpoints miss, by 0.001019 ns in all
    PASS  lvs          10 of 10 items passed, 1215 s
    PASS  drc          3 of 3 items passed
    FAIL  goals        8 of 9 items passed, 0 s
            fail die_area_um2: 5.6366e+06 (at most 5.6e+06)
    SIGNOFF FAIL ceq_top_respin (not signed off): 28 passed; failed: slack, goals; not applicable: lock, rebuilt, levels, record

The failing path is the base's worst one, which the ECO left at +0.002 ns.
The respin's rerouted nets cost it 2.7 ps. Its own checks pass apart from
``make clock-report`` (skew 1.003 ns at slow). ``make signoff`` exited with
status 2 at 03:08 UTC, 3 h 13 min after it started.

What was not done: no layout has run with the floorplan's die cap, and the
setup margin of this layout is too thin for the respin. The next run has to
show the ECO's hold-buffer removal on the smaller core and more setup margin
on ``u_merge/aligned_copy``.

First whole sign-off run (signoff_1, power_1)
=============================================

``signoff_1`` is ``signoff run signoff/ceq_top.toml --record -j 8`` on the
routed and streamed ``route_5`` (commit ``278d982``, RTL as frozen at
``1f1dfc3``): every group, modes ``func`` and ``shift``, corners slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The
project's own checks ran on the same database (``make scan-check``,
``clock-report``, ``spare-map``, ``port-flops``, the floorplan check and
``make xcheck``). The signoff lines below are the command's own.

Verdict
-------

None.

The run had not ended when the work had to land: three DRC decks of the kit's
rule set (``extra0`` and ``extra4``, started at 12:06, still running after
two hours on one thread each, and ``extra3``) were running, and ``faults``,
``goals``, ``levels`` and ``record`` had not run. A landing stops every run,
so ``signoff_1`` has no verdict line and ``runs/signoff.csv`` was not
written. Every item printed until then is below.

Passed
------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  crossings    7 of 7 items passed, 206 s
   PASS  placement    3 of 3 items passed, 216 s
   PASS  grid         7 of 7 items passed, 520 s
   PASS  corners      12 of 12 items passed, 715 s
   PASS  macros       7 of 7 items passed, 828 s
   PASS  gatesim      24 of 24 items passed, 864 s
   PASS  exceptions   3 of 3 items passed, 1090 s
   PASS  constrained  19 of 19 items passed, 1090 s
   PASS  clocks       16 of 16 items passed, 1090 s
   PASS  sdc          23 of 23 items passed, 1101 s
   PASS  routing      6 of 6 items passed, 1594 s
   PASS  mutants      2 of 2 items passed, 1863 s
   PASS  lvs          10 of 10 items passed, 2900 s

``frozen`` and ``rebuilt`` had nothing to judge (no ``[frozen]`` table, no
``[[rebuilt]]`` view). The equivalence is a proof except for 46 of 29,091
compare points, which rest on 20,000 random cycles.

Misses
------

Each stands in ``signoff/pending``.

Timing (``slack``)::

   FAIL  slack        26 of 42 items passed, 712 s
   fail setup/func/slow_1p08V_125C: -1.5843 ns (at least 0), u_framebuf/read2_macro[0]$_DFF_PN0_/Q to u_framebuf/read_data[8]$_DFF_PN0_/D; 24 of 18881 endpoints miss, by 8.915 ns in all
   fail hold/func/slow_1p08V_125C: -0.1776 ns (at least 0), scan_in[2] to u_merge/g_kept[0].entry[31]$_DFF_P_/SCD; 7 of 18875 endpoints miss, by 0.4434 ns in all
   fail hold/func/typ_1p20V_25C: -0.13718 ns (at least 0), scan_in[2] to u_merge/g_kept[0].entry[31]$_DFF_P_/SCD; 7 of 18875 endpoints miss, by 0.4382 ns in all
   fail hold/func/fast_1p32V_m40C: -0.1228 ns (at least 0), scan_in[2] to u_merge/g_kept[0].entry[31]$_DFF_P_/SCD; 27 of 18875 endpoints miss, by 0.8091 ns in all
   fail recovery/shift/slow_1p08V_125C: -9.4759 ns (at least 0), rst_n to u_regs/acknowledge_seen$_DFF_PN0_/RESET_B; 12 of 4514 endpoints miss, by 86.34 ns in all
   fail setup/shift/slow_1p08V_125C: -11.838 ns (at least 0), rst_n to u_regs/held_address[2]$_DFFE_PP_/D; 54 of 18879 endpoints miss, by 602.4 ns in all
   fail removal/shift/slow_1p08V_125C: -0.009288 ns (at least 0), rst_n to u_core_reset_sync/release_meta$_DFF_PN0_/RESET_B; 2 of 4502 endpoints miss, by 0.01789 ns in all
   fail hold/shift/slow_1p08V_125C: -0.1776 ns (at least 0), scan_in[2] to u_merge/g_kept[0].entry[31]$_DFF_P_/SCD; 7 of 18875 endpoints miss, by 0.4433 ns in all

(and the same shift items at typ and fast.) The functional setup miss is the
frame buffer's read-data select: ``u_framebuf/_1692_`` (``sg13g2_a21oi_1``)
drives 0.25 pF over a long wire to ``zone_buffer_22``, with a slew of over
3 ns, and the global-route repair had seen only 3 slew misses in the whole
design. The hold misses are at scan inputs and SRAM inputs, which the
global-route repair had brought to +0.001 ns with no margin. The shift misses
are all from ``rst_n`` through the bypassed reset synchronizers, as far as
the listed paths show; the shift constraints now hold both resets at 1 (the
tester holds them inactive while shifting, as the integration notes say),
which is not yet in a whole run.

Electrical::

   FAIL  electrical   5 of 19 items passed, 702 s
   fail slew/func/slow_1p08V_125C: 50 pins over; worst u_framebuf/g_channel[1].u_channel_gate/u_icg/GATE 4.121 ns (at most 2.507), u_framebuf/_2176_/Y 4.118 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 19 pins over; worst u_framebuf/_1668_/Y 369.3 fF (at most 300), u_framebuf/_1748_/Y 359.8 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_canceller/value_clk/X 16 (at most 8), clkbuf_0_u_equalizer/port_clock/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_framebuf/u_fb[6].u_sram/u_macro/A_ADDR[6] 0.4812 ns (at most 0.476)

(and the same in ``shift``, and the fanout items at every corner.)

The worst nets are long two-pin nets on the smallest cells, read from the
final database: ``u_framebuf/_1668_`` (``sg13g2_inv_1`` at 231.8, 1224.7 um)
drives ``u_framebuf/_1672_`` at 1418.4, 824.0 um, 1.2 mm away;
``u_framebuf/_1692_`` in the west channel at 349.0, 729.5 um drives
``zone_buffer_22`` at 799.2, 1262.5 um, which drives ``u_framebuf/_1699_``
back at 317.3, 1247.4 um; ``u_framebuf/_2176_`` at 801.1, 801.4 um drives a
clock gate's enable at 360.5, 321.3 um. The placement repair buffers nets
like these, but the setup repairs after it removed 24 buffers (13 after
placement, 1 after the tree, 10 at global route, ``RSZ-0059``), and no fanout
repair ran after them except at global route, whose estimate saw 3 slew
misses. That these removals left the long nets is the likely cause; it has
not been tested by a run. The next flow run should keep the repairs from
removing buffers (``SKIP_BUFFER_REMOVAL``) and repair slew with a margin at
global route.

Antennas::

   FAIL  antenna      0 of 1 items passed, 520 s
   fail nets: 2 nets break an antenna rule: net8570 on Metal3 at zone_buffer_346/A (ratio 361.30, at most 200.00), net8654 on Metal3 at zone_buffer_276/A (ratio 368.32, at most 200.00)

Parasitics, power and IR::

   FAIL  parasitics   0 of 3 items passed, 701 s
   fail slow_1p08V_125C: 32 of 80091 loaded nets have no or partial parasitics (unrouted or open?): net6020, net4, net3, net7, net6 and 27 more
   ERROR power        0 of 1 items passed, 956 s
   error run: the parasitics do not fit the layout (net scan_port_buffer_scan_in\[4\] not found)
   ERROR ir           0 of 1 items passed, 956 s

The 32 nets are those of the scan port buffers, which the flow's scan script
had named after their ports, brackets and all. The written SPEF escapes the
brackets, and the names are not found again when it is read. The routed
nets are whole: the scan shift of the final netlist passes, and LVS passes.

``power_1`` is ``signoff run --only power,ir`` on a copy of the ``route_5``
database in which those 24 instance and net names have their brackets
replaced (a one-off rename in OpenROAD, outside the repository's flow; the
flow's scan script now makes such names)::

   PASS  power        4 of 4 items passed, 497 s
   PASS  ir           2 of 2 items passed, 1019 s
   note: static, with ideal supplies: VDD over its 36 pin shapes on TopMetal1; VSS over its 37 pin shapes on TopMetal1
   figures: power_mw=47.353

Of the 47.35 mW, the clock takes 24.04, sequential cells 14.48, combinational
4.84, the SRAMs 3.99 and leakage 0.02 mW; the static drop is 0.35% (4.2 mV)
against 3%, with the grid fed over the TopMetal1 straps. The core area has
no Metal5 straps (Metal5 straps stand over the SRAMs only); with this drop
none are needed for IR.

DRC
---

The ``drc`` check had not reported. Read from the decks' own reports in the
run folder: ``front``, ``back``, ``extra1``, ``extra2`` and ``extra5`` found
no violation; ``wells`` found 2,844; ``extra0``, ``extra3`` and ``extra4``
had not ended. The result of the tiled deck was not read.

The well deck reports 2,844 violations of one rule, all at SRAM edges::

   NW.b1  Min. PWell width between NWell regions (different net) is 1.8 um

Grouped by the y extent of the marker polygons: 260 in each of the three
0.92 um gaps where two SRAMs of a stack abut (``u_fb[1]`` on ``u_fb[2]``
and ``u_fb[5]`` on ``u_hist[0]`` at y 521.54 to 522.46 um, ``u_fb[3]`` on
``u_fb[6]`` at y 1025.54 to 1026.46 um), 258 in the 146 um of each SRAM
next to such a gap, and 258 in the lowest 146 um of ``u_fb[0]`` and
``u_fb[4]``, whose lower edges stand 7.1 um above the core's lower edge;
what their wells meet there was not examined. ``u_hist[1]``, with channels
on both sides, has none. For the abutted SRAMs the macro placement is the
cause: it brings their wells within 1.8 um of each other. The next floorplan
needs a gap between stacked SRAMs and a look at the lowest pair; that changes
the stack heights and the channels.

Shift constraints with the resets held (timing_1)
-------------------------------------------------

``timing_1`` is ``signoff run --only slack,electrical,sdc,constrained,exceptions,crossings``
on the same database with the shift constraints that hold ``rst_n`` and
``apb_presetn`` at 1. The shift setup, recovery and removal misses are gone;
what is left in ``slack`` is the functional setup miss and the hold misses,
the same in both modes::

   OPEN  slack        29 of 36 items passed, 432 s
   fail hold/shift/fast_1p32V_m40C: -0.1228 ns (at least 0), scan_in[2] to u_merge/g_kept[0].entry[31]$_DFF_P_/SCD; 27 of 18875 endpoints miss, by 0.8091 ns in all

Its ``crossings`` then failed on the configuration's entry for the resets in
shift, which matched nothing once they are constant::

   FAIL  crossings    6 of 7 items passed, 99 s
   fail other/rst_n: rst_n, apb_presetn: matches no crossing that an earlier entry has not taken

The entry was removed, and ``crossings`` alone passes again::

   PASS  crossings    6 of 6 items passed, 88 s

Open from before
----------------

::

   OPEN  rtl          6 of 7 items passed, 2017 s

The random comparison of the ``rtl`` check is a ``tool:`` row, as in
``logic_1``.

Own checks on the same database
-------------------------------

* ``make scan-check``: 8 of 8 chains shift intact (1,263, 1,263, 1,261,
  1,261, 1,261, 1,261, 1,255 and 72 flops). The first try failed on the
  netlist trace, which followed only ``sg13g2_buf_*`` cells and stopped at
  the hold repair's delay cells on scan links; the shift itself had passed.
  The trace (``tests/scan/chains.py`` and the floorplan check) now passes
  ``sg13g2_dlygate*`` cells too.
* Floorplan check on the routed database: all checks pass, utilization
  52.76%.
* ``make xcheck``: pass.
* ``make spare-map``: 1.67% of the cell area, passes; channel-1 has no
  cluster (listed).
* ``make clock-report``: clk skew 0.676 / 0.453 / 0.330 ns at slow / typ /
  fast, mean insertion 3.17 / 2.08 / 1.48 ns; apb_pclk skew 0.029 ns at slow
  (listed).
* ``make port-flops``: ``tfm_rsp_valid`` 170.6 um through logic, 16 APB
  inputs up to 766.6 um (listed).

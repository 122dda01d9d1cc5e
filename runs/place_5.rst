Zones around the stacks (place_5, cts_4)
========================================

The fixes of ``route_2`` went into the flow, on the RTL with the reset
changes, with 8 threads: 120 um channels whose middles hold no cells, the
split of every net that touches two zones of one stack, and the port
registers held beside their pins during global placement. The core grew a
little with the RTL, to 2,761.44 by 1,840.86 um::

   Outline: cells 1029021 um2 after scan replacement, 1337727 um2 planned, macros 1350922 um2
   Anchors: 182 port registers fixed beside their pins for global placement
   Zones: 6 zones beside the stacks, 290 nets split behind 549 buffers

Global routing
--------------

Global routing of the placed database alone (30 congestion iterations, as in
``route_2``) left 27 overflows, all horizontal at the mouth of the history
channel on the east side, on the merge unit's history data:

.. list-table::
   :header-rows: 1

   * - Database
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
   * - ``place_4`` (80 um channels, macro nets split)
     - 3,155
     - 1,965
     - 951
     - 216
     - 6,287
   * - ``place_5`` (120 um channels, zones)
     - 0
     - 6
     - 0
     - 21
     - 27

Timing and clock tree
---------------------

Placement repair left WNS -0.09 ns and TNS -0.26 ns at 50% utilization. The
tree (``cts_4``) and its repair ended at setup +0.01 ns and hold +0.05 ns with
647 hold buffers, 185 fewer than ``cts_3``. ``scripts/clock_report.tcl`` on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` sinks
     - mean insertion
     - skew, all sinks
     - skew, SRAM clocks
     - skew, port registers
   * - slow
     - 8,843
     - 3.301 ns
     - 0.644 ns
     - 0.193 ns
     - 0.209 ns
   * - fast
     - 8,843
     - 1.726 ns
     - 0.481 ns
     -
     -

The tree has 3,322 buffers and inverters behind 135 clock gates. ``apb_pclk``
has 72 sinks, 0.790 ns of insertion and 0.054 ns of skew at the slow corner.

Port registers and floorplan check
----------------------------------

``scripts/port_flops.tcl`` now passes for the sample, transform request and
demapper ports (worst 78, 79 and 72 um). It still fails for
``tfm_rsp_valid``, whose register lies behind a gate and so was not held
(154.5 um), and for 17 APB inputs, whose held word sits 840 um away among its
core-side loads. ``scripts/check_floorplan.tcl`` found one output register of
``u_fb[6]`` 52.3 um off its pin edge. The buffers of the north-west corner's
mouth had been put at the corner of that macro's pin edge, and legalization
pushed the register aside. The mouth now lies 40 um higher (``place_6``).

Not checked here: detailed routing, the ``shift`` mode, the parasitics of
routing.

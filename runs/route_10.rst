Pin-channel registers, Metal5 straps and scan ends (route_10, route_11)
=======================================================================

``route_10`` (commit ``fa46771``, RTL of the first estimator as frozen) took
the flow changes that answer the findings on ``route_5`` to ``route_9``: the
back-to-back macros 2 um apart (8.1 um after the alignment step), the 128
history write-data registers held beside their ``A_DIN`` pins in the fourth
and fifth rows of the pin band, the APB held word at its pins, spares at 2.4%
with the pin channels as regions of their own, each scan chain starting and
ending beside its ports, the SRAM clocks 0.3 ns ahead of their pin bands, and
sparse Metal5 straps over the core. ``route_11`` (commit ``76ef895``) is the
same flow on the RTL with the four-cycle frame-buffer read and the direct
port registers. They were set to route on 14 and 8 threads.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS after placement (ns)
     - After the tree repair: setup, hold (ns)
     - Hold buffers
     - Area, utilization
   * - ``route_9``
     - -0.11
     - -0.14, +0.05
     - 630
     - not read
   * - ``route_10``
     - -0.24
     - +0.06, +0.05
     - 901
     - 2.669 mm2, 53%
   * - ``route_11``
     - -0.10
     - -0.16, +0.05
     - 881
     - 2.680 mm2, 52%

Spares came to 2.51% of the cell area at placement in ``route_10``, and the
channels between ``u_fb[0]`` and ``u_fb[1]`` and between ``u_fb[4]`` and
``u_fb[5]`` got clusters of their own. The chains end on the capture port
registers beside the west pins (``Scan chain 0: 1266 flops, last
u_capture/port_frame_start``). The tree repair now ends with its hold
margin met at the history inputs (``u_hist[0]`` ``A_DIN[20]`` +0.025 ns),
where ``route_6`` to ``route_9`` had stalled.

Global route
------------

The first global route of both runs did not converge. ``route_10`` spent 75
minutes in 65 extra rounds and ``route_11`` 42 rounds before both were
stopped. To see why, the tree databases of ``route_9`` and ``route_10`` were
routed globally alone (four threads, five extra rounds, no pin access):

.. list-table::
   :header-rows: 1

   * - Tree database
     - Overflow after 5 rounds
     - Wirelength
   * - ``route_9``
     - 270 (Metal2 108, Metal4 162)
     - 5.83 m
   * - ``route_10``
     - 15,444 (Metal4 10,506, Metal2 2,772, Metal3 1,501)
     - 6.77 m

The overflow in ``route_10`` lies in columns that run north and south over
the east stack, where no vertical layer exists, on nets of the history
channel::

   violation type: Vertical congestion
       srcs: net:net5800
       bbox = (2599.2000, 324.0000) - (2606.4000, 331.2000) on Layer -

``net5800`` joins ``u_hist[0]`` ``A_DLY`` to its tie cell, which the placer
had put at (2278, 1100) um, over the top of ``u_hist[1]``. Of the 1,471 macro
pins that a tie cell drives, 446 lie over 100 um from their tie in
``route_10`` (up to 916 um, the ``A_BIST_*`` pins of ``u_hist[1]``), against
197 and at most 134 um in ``route_9``. The 128 write-data registers, held in
the history channel's pin bands during global placement, took the rows that
the ties, the address logic and later the hold buffers had used, and the
five-row bands ran out of room. The history channel's bands are now eight
rows deep (the channel is 180 um wide, so 119 um stay clear for the wires),
and the frame-buffer channels keep five.

The Metal5 straps took 2.1% of the Metal5 capacity (987,987 against
1,009,356 global-routing tracks). Metal5 carried 665 of the overflow in
``route_10`` and none in ``route_9``. The straps were not tried apart from the
rest.

Not checked: whether the eight-row bands hold every cell of that channel
(``route_12``), the routed timing of any of these changes, and the
``route_11`` read path, which needs a routed run.

route_13: eight-row bands
-------------------------

``route_13`` took the flow of commit ``b82bcb3`` (eight-row bands in the
history channel, root buffers every 200 um, the corrected SRAM clock lead)
with the RTL of commit ``f8333b9`` (first estimator, four-cycle frame-buffer
read, respin hooks), rebuilt as ``git checkout f8333b9 -- rtl model tests
design.json`` on that commit. After the tree repair setup was +0.11 ns and
hold +0.05 ns; ``make clock-report``'s checks on the tree database at the slow
corner gave a register skew of 0.637 ns (over the 0.3 ns target) and SRAM
leads of 0.44 to 0.54 ns.

The first global route came within 6 overflows and a wirelength of 5.91 m
(``route_9``: 5.83 m), so the bands now hold the history channel's cells. The
6 overflows did not clear, after 30 rounds and again after 60::

   Total          2770744        627219           22.64%             2 /  0 /  6
   [ERROR GRT-0116] Global routing finished with congestion.

All six lie at the mouth of the west channel between ``u_fb[2]`` and
``u_fb[3]`` (x 698 to 785 um, y 749 to 792 um), on the nets of the west
stack's read register (``u_framebuf/g_stack[0].picked[*]``, the channels'
``held_data``) and the zone buffers. The placer put the 114 cells of that
register 400 to 700 um away in the centre column (centroid at 1,285 by
736 um), so all five west channels' read words converge on that mouth. The
plan puts the register on the centre-column side of its stack between its
channels' mouths, and no region holds it there yet. The run was stopped.

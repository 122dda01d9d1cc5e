Channels and global routing (place_4, cts_3, route_2)
=====================================================

The fixes of ``route_1`` were taken through the flow on 4 threads, on the RTL
of the first landing: the outline grown for a 28% buffer share, 80 um
channels with every pin edge 1 um inside a 7.2 um routing cell, a buffer at
each channel's mouth for the write nets that reach macros in several
channels, and scan chains that visit each channel in one stretch from its
mouth. The outline came out at 2,755.68 by 1,837.08 um (5.062 mm2)::

   Outline: cells 1028761 um2 after scan replacement, 1337390 um2 planned, macros 1350922 um2
   Channels: 59 macro input nets split into 236 channel branches
   Scan: channel at (795, 720) um with 154 flops joins the clk walk

Placement and clock tree
------------------------

Placement repair left ``worst slack max 0.01`` and ``tns max 0.00`` on
placement parasitics with ideal clocks, at 50% utilization. The clock tree
(``cts_3``) started from 388 setup endpoints and 777 hold endpoints and ended
at setup +0.01 ns and hold +0.05 ns after 832 hold buffers, with the design
at 52% before the hold buffers. ``scripts/clock_report.tcl`` read the tree on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean insertion
     - ``clk`` skew
     - ``apb_pclk`` mean insertion
     - ``apb_pclk`` skew
   * - slow
     - 3.392 ns
     - 0.496 ns
     - 0.784 ns
     - 0.044 ns
   * - typical
     - 2.361 ns
     - 0.391 ns
     - 0.529 ns
     - 0.034 ns
   * - fast
     - 1.777 ns
     - 0.346 ns
     - 0.388 ns
     - 0.029 ns

``scripts/port_flops.tcl`` failed on this database: every transform request
register lay over 110 um from its pin (worst 459 um), and the demapper and
sample registers up to 467 and 1,120 um. Nothing held them at the edge.

Global routing
--------------

Global routing of the placed database (Metal2 to Metal5, 30 congestion
iterations, 2 threads) still overflowed::

   Metal2          337225        120483           35.73%             2 /  3 / 3155
   Metal3          591989        222858           37.65%             4 /  1 / 1965
   Metal4          831797         97266           11.69%             3 /  4 / 951
   Metal5         1002650        113991           11.37%             7 /  1 / 216
   Total          2763661        554598           20.07%            16 /  9 / 6287

Against 8,406 in ``route_1``. Nearly all of it lies over the west stack, and
the east stack, with the same kind of channels, is clean. The same routing of
the global placement before repair gave 1,859. The difference comes from
the fanout and slew repair, which built buffer trees over nets whose pins
sit in two channels of one stack or in a channel and the corner above it:
the frame buffer's address selects, the read-data registers into the read
mux, and the nets of cells that the placer had put in a channel. The
remaining overflow before repair sat at the mouth of the upper west channel
(x 600 to 800 um, y 500 to 900 um), where the write bus, the address and 112
read-data nets all leave an 80 um channel.

Fixes for the next run (``place_5``):

- split every net that touches two zones of one stack (channels, or a
  channel and the corner above) behind a buffer at each zone's mouth, after
  global placement and before the repair;
- widen the channels to 120 um and keep their middles free of cells, so
  that their mouths carry half as much again;
- hold every port register 12 um inside its pin during global placement.

Not checked: detailed routing, the ``shift`` mode, the fast corner in a
session of its own.

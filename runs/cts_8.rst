Clock gates and the tree builder (cts_8)
=========================================

``signoff_4`` read a clock slew of 507 ps at typ (limit 150 ps) on 69
register clock pins, all on the leaves of the history write clocks
``u_merge/g_write[0].write_clock`` and ``g_write[1].write_clock``, and its
worst setup path (-0.258 ns) ended at the enable of
``u_merge/g_kept[13].u_gate`` behind a 133 fF net.

Probes on ``route_20``'s databases
----------------------------------

``cts_8`` read the two write gates' positions at each stage of ``route_20``:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``g_write[0].u_write_gate``
     - ``g_write[1].u_write_gate``
   * - global placement, after the gate move of ``flow/place.tcl``
     - (2484.5, 766.8)
     - (2484.5, 914.2)
   * - detailed placement
     - (2470.1, 771.1)
     - (2468.2, 914.8)
   * - ``clock_tree_synthesis`` alone, on ``3_place.odb``
     - (2243.2, 1056.3), inside ``u_hist[1]``
     - (2240.8, 1126.4)
   * - the stock legalization after it
     - (2232.5, 1130.2)
     - (2233.0, 1134.0)

``u_hist[1]`` spans y = 935.0 to 1126.3 um with its pins on its lower edge,
and the write data registers sit in the pin band below it (y = 900.8 to 931).
The tree builder moves each clock gate to the centre of the bounding box of
its registers; the write trees also clock nine address registers near
(1,640, 1,340), so the centre fell inside the macro, and legalization took
both gates and most of the trees' buffers to the row above it. The leaf nets
then crossed the macro, and the global-route antenna repair put 20 and 5
diodes on two of them. The same move took ``g_kept[13]``'s gate away from its
enable logic.

A second probe set every clock gate FIRM before ``clock_tree_synthesis``: both
write gates stayed at their placed positions (2470.1, 771.1) and (2468.2,
914.8). That went into the flow (``flow/detail_place.tcl`` holds the gates,
``flow/cts.tcl`` frees them after the tree), and ``route_21`` is the first run
with it.

In route_21
-----------

The tree stage of ``route_21`` held 213 gates. The clock group balance took
the register groups' means from 3.444 to 4.393 ns down to 3.778 to 4.282 ns at
the slow corner (91 cells, 156 gate moves, 45 buffers removed), and the stage
ended at -0.37 ns setup (TNS -6.76 ns) and +0.05 ns hold with placement
parasitics, after 1,417 hold buffers (0.8% of the area) and 154 chain
buffers removed.

The gates stayed in their pin bands, but the builder still drew each write
tree from the centre of its registers' bounding box: the root buffer of
``g_write[1]`` sits at (2240.6, 1130.2), above ``u_hist[1]``, and 11 of its 16
leaf buffers sit at y = 1130 to 1141 while their registers are at y = 907 to
919. The gate's own output net now crosses the macro as well. The global-route
hold repair of ``route_21`` ended at -0.917 ns on the scan input of
``u_merge/g_write[1].write_data[63]``, where the same path read +0.271 ns on
the tree stage's placement parasitics, which is that crossing.

Open
----

The leaf and root buffers of the write trees have to stand beside what they
drive. A trial that moved every clock buffer to the centroid of its loads, from
the leaves up, on ``route_21``'s tree database moved 1,269 of 3,114 buffers by
131.7 mm in all and left the longest leaf net (1,037 um, a leaf cluster of
``g_write[0]`` that mixes data and address registers) as it was, so it is not
in the flow: the clustering itself has to keep the address registers apart,
for instance by giving them a tree of their own.

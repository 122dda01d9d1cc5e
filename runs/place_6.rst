Wider history channel (place_6, cts_5, route_3)
===============================================

The flow's global route of ``cts_4`` overflowed 240 times, all at the mouth
of the history channel, where two read words, two write words and the
addresses of ``u_hist[0]`` and ``u_hist[1]`` (about 280 nets) leave past the
merge unit. This run (commit ``788ffba``, 8 threads) widened that channel to
180 um and moved the corner mouths 40 um above the stacks::

   Anchors: 182 port registers fixed beside their pins for global placement
   Zones: 6 zones beside the stacks, 246 nets split behind 502 buffers

Placement and clock tree
------------------------

Placement repair left WNS -0.11 ns and TNS -0.40 ns at 49.6% utilization. The
tree (``cts_5``) and its repair ended at setup +0.01 ns and hold +0.05 ns with
598 hold buffers.

Global routing
--------------

Both the placed database alone and the flow's own global route after the
tree routed with no overflow:

.. list-table::
   :header-rows: 1

   * - Database
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Overflow
   * - ``cts_4``, flow's global route
     - 37.0%
     - 39.6%
     - 14.7%
     - 14.6%
     - 240
   * - ``cts_5``, flow's global route
     - 38.9%
     - 39.3%
     - 13.6%
     - 13.4%
     - 0

On global-route parasitics setup read WNS -0.912 ns, mostly in the
equalizer's seed and product registers, and the flow's repair took it to
+0.003 ns (86 cells resized, 35 buffers). Hold read -0.174 ns at the fast
corner on the inputs of ``u_hist[1]`` (``A_DIN[27]``, ``A_ADDR[3]``), and
its repair reroutes incrementally after every few buffers, which took most of
the stage's time.

Own checks on the placed database
---------------------------------

``scripts/check_floorplan.tcl`` still found the output register of bit 0 of
``u_fb[6]`` 48.5 um off its pin edge. Its neighbour on the west edge is the
sample port's register, held level with its pin during global placement, and
the sample pins began 10 um above the stack. The pins now begin 40 um above
it (commit ``5d4c4bb``). ``scripts/spare_map.tcl`` found no spare in the north
band (44,384 um2 of cells), so a region that no unit's clusters reach now
gets one of its own (commit ``a9577e9``). Neither fix is in this run.
``scripts/port_flops.tcl`` passed for the sample, transform request and
demapper ports, and failed for ``tfm_rsp_valid`` (173 um, behind a gate) and
15 APB inputs (up to 721 um, the held word among its core-side loads).

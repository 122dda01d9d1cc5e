Tree-stage repair on scaled wire capacitance (cts_7)
====================================================

``route_20`` met timing after its tree stage (+0.04 ns, hold +0.05 ns, with
placement parasitics) and then read -1.293 ns on 1,048 endpoints (TNS
-295.1 ns) at the start of its global-route repair. That stage gives Metal2
to Metal5 1.2 times the platform's capacitance (``flow/grt.tcl``), because
the sign-off extraction of ``route_5`` gave about that much, while the tree
stage timed its repairs on the platform's signal wire value. The global-route
repair has no buffer move and is slow, so most of the work should be done in
the tree stage.

``cts_7`` reran the tree stage of ``route_20`` from its placement
(``3_place.odb``) on four threads, with the signal wire capacitance scaled by
1.2 before the stage's repairs (``set_wire_rc -signal``), and the clock group
balance left out as in ``route_20``. A global route of the resulting tree was
then timed with the same layer values as the flow's global-route stage, but
without its repairs.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - ``route_20``
     - ``cts_7``
   * - setup after the tree stage, its own parasitics
     - +0.04 ns
     - -0.73 ns, TNS -10.55 ns
   * - hold after the tree stage
     - +0.05 ns
     - +0.05 ns
   * - chains removed by the tree stage
     - 5 (90 buffers)
     - 11 (183 buffers)
   * - endpoints under 0 at global route
     - 1,048 after the slew repair
     - 240 before any repair
   * - TNS at global route
     - -295.1 ns after the slew repair
     - -58.86 ns before any repair
   * - stage run time
     - 22 min 46 s (8 threads)
     - 38 min 50 s (4 threads)

The worst endpoints of the ``cts_7`` global route are four address and
enable pins of ``u_fb[6]``, behind a detoured net of 0.28 pF (slew 4.2 ns)
that the flow's slew repair at global route mends; the logic's worst are the
equalizer's seed registers at -0.90 ns. The scaled value goes into the tree
stage of the flow. Not checked: the cell area and utilization after a whole
run with it, which the die limit leaves little room for.

Timing ECO on the routed database (eco_1)
=========================================

``eco_1`` ran ``make eco`` (``flow/eco.tcl``) on the ``route_5`` database to
mend what ``signoff_1`` found on it: slew, capacitance and fanout, the setup
miss behind them, and hold. It did not finish: the detailed route of the ECO
diverged and was stopped. No database of it is used anywhere.

What the script did, from its log (``6_eco.log`` of the variant ``eco``)::

   ECO: before
   worst slack max -0.80
   worst slack min -0.19
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0035] Found 5 fanout violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0038] Inserted 19 buffers in 26 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0046] Found 43 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 41 hold buffers.
   ECO: 73 cells added, resized or moved
   ECO: 154 nets on changed cells

(The slack lines are the flow's, on one RCX extraction for both corners.)

First attempt: the router stopped while reading the database, on 69 nets::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(407.28, 1217.67) end=(407.04, 1219.68), layer Metal2 on net net1017

The wire of ``net1017`` in ``6_final.odb`` has no such segment. It has a path
that starts on an extended point at (407.28, 1217.67), and the next path
starts at (407.04, 1219.68): the router, reading the wire back, joined the two.
All 69 nets are among the 2,782 nets whose wires hold an extended point
(mostly at macro and port pins).

Second attempt: those 2,782 nets lost their wires as well (2,936 nets to
route). The first pass of the router ended with 601,903 violations
(18,349 in the full route of ``route_5``) and was stopped::

   ECO: 2782 more nets with extended points
   ECO: 2936 nets to route again
   [INFO DRT-0199]   Number of violations = 601903.

The cause was not found in this run. Until it is, the repairs that
``signoff_1`` asks for belong in the flow ahead of detailed routing (see
``runs/signoff_1.rst``), and ``make eco`` is not part of ``make signoff``.

The script also renames the scan port buffers, whose names held brackets
(``scan_port_buffer_scan_in[4]``), which is what stopped power and IR in
``signoff_1``; ``flow/scan.tcl`` now names them without brackets.

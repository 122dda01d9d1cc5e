Full flow to GDS (route_5)
==========================

``route_5`` is ``make final`` from a clean build folder on commit
``1c4e0e8`` (RTL as frozen at ``1f1dfc3``): synthesis, floorplan, placement
with spares and scan, clock tree, global and detailed routing with antenna
repair, fill and GDS, on 8 threads up to the tree and 14 for routing. It took
3 h 13 min (11,553 s), of which global routing 76 min and detailed routing
83 min. The flow's own stage log (ORFS ``elapsed``)::

   3_3_place_gp                     343           1081
   3_5_place_dp                     382            793
   4_1_cts                          283           1086
   5_1_grt                         4546           2045
   5_2_route                       4977           7066
   6_report                         585           2930
   Total                          11553           7066

Changes against ``place_6``/``route_4``
--------------------------------------

* ``scan_mode`` is buffered after placement with its case analysis lifted
  for one ``repair_design`` (29 buffers on 6 nets, ``3_5_place_dp.log``).
* The tree hook repairs hold to 0.05 ns and setup to 0.1 ns; the
  global-route stage repairs hold to 0. After the tree: setup +0.11 ns, hold
  +0.05 ns on placement parasitics (``4_1_cts.log``).
* The antenna rounds after detailed routing stop after three.

Placement and tree
------------------

Setup after placement repair -0.39 ns (TNS -1.02) with ideal clocks, against
-0.11 ns in ``place_6``. Utilization as OpenROAD reports it, macros included:
48% after global placement, 50% after repair, 52% after the tree, 53% after
global routing and at the end (2,682,140 um2 of 5,083,400 um2).

Global route
------------

No overflow (``Total 2776703 616729 22.21% 0 / 0 / 0``). The repair on
global-route parasitics took setup from -0.863 ns to +0.004 ns (41 buffers,
116 resized), then hold from -0.360 ns (``u_hist[0]`` ``A_DIN[61]``, an SRAM
data input at the fast corner) to +0.001 ns in about 50 rounds, each followed
by an incremental reroute::

   Took 3822 seconds: repair_timing -setup_margin 0 -hold_margin 0 -repair_tns 100 -verbose

The tree hook had seen no hold miss at the SRAM inputs on placement
parasitics: the SRAM clock pins arrive later once their wires are routed.
Antenna repair at global route: 250 violations, then 169 + 17 + 3 diodes, 0
left.

Detailed route
--------------

No violation after seven rounds (18,349, 4,199, 3,422, 43, 4, 4, 0); 4.48 m
of wire (Metal2 1.04 m, Metal3 1.66 m, Metal4 0.80 m, Metal5 0.98 m), 539,040
vias. Antenna rounds: 31 violations (44 diodes), 9 (14 diodes), 3 (5 diodes),
each followed by a reroute to 0 violations; 2 nets were left over after the
third round (``drt_antennas.log``).

Final report of the flow
------------------------

The flow's report (one RCX extraction for both corners, functional
constraints) gives setup -0.80 ns and 21 hold misses, the worst -0.19 ns at
an SRAM input. The setup miss is a slew problem: a small AND-OR gate in the
frame buffer drives a long wire to a zone buffer (``u_framebuf/_1692_/Y``,
3.18 ns slew on 0.25 pF). The global-route estimate had not shown it, so
``repair_design`` there did not buffer it. The sign-off run ``signoff_1``
measures all of this per corner (``runs/signoff_1.rst``).

Routing (route_3, route_4)
==========================

``route_3`` took ``cts_5`` into the flow's global route, which routed with no
overflow. The repair on global-route parasitics took setup from -0.912 to
+0.003 ns, and hold from -0.174 ns (``u_hist[1]`` inputs at the fast corner)
to -0.020 ns in ten rounds. It then stayed at -0.020 ns against the 0.05 ns
margin on one scan link for over 45 minutes, rerouting after every few
buffers, and was stopped::

   Startpoint: u_merge/hist_write_data[80]$_DFF_P_
   Endpoint: u_equalizer/g_tag[10].value[10]$_DFF_P_ (SCD)
        80 |       0 |       1 |            0 |    +0.0% |  -0.020 |  -0.020 | u_equalizer/g_tag[10].value[10]$_DFF_P_/SC

The two flops sit side by side on a chain that crosses from the merge unit's
write clock to a late equalizer stage clock, so the link holds only by the
clock skew, and each inserted buffer moved the endpoint's clock as much as
its data.

``route_4`` repeated the stage from the same database with the hold margin
at 0 for the routing stages only (``make final HOLD_SLACK_MARGIN=0``), and
detailed routing on 14 threads in place of 8. The repair ended at setup
+0.003 ns and hold +0.001 ns after 16 hold buffers::

   Took 1775 seconds: repair_timing -setup_margin 0 -hold_margin 0 -repair_tns 100 -verbose

Detailed routing reached no violation in seven rounds (19,438, 3,971, 3,175,
143, 12, 12, 0) in 22 minutes, 4.44 m of wire (Metal2 1.02 m, Metal3 1.64 m,
Metal4 0.81 m, Metal5 0.97 m). Antenna repair then found 23 violations and
added 38 diodes, and after the next routes 4, 4 and 6 more (4, 8 and 7
diodes), each round followed by another detailed route of about five
minutes. A few nets near the same pins keep breaking the ratio after each
reroute. The rounds were still running when the session had to land, so
the run reached no fill, no GDS and no sign-off.

Neither setting is in the committed flow: the committed run keeps the
0.05 ns hold margin and 8 threads, so ``make final`` from a clean checkout
will meet the same stuck repair until the flow's routing stage skips the
incremental hold repair and mends hold by a scripted step on the routed
database.

The router warned of ``scan_port_net_scan_mode`` with 148 pins: the flow
holds ``scan_mode`` by case analysis, so the fanout repair passes over it and
it will break the fanout limit at sign-off.

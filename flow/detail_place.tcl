# After detailed placement

# Supplies of the cells that placement repair added
global_connect

# Fanout of scan_mode
# The functional constraints hold scan_mode at 0 by case analysis, so the flow's fanout repair
# passes over its net (148 pins, against the library's fanout limit of 8). The case is lifted for
# one repair_design, which then buffers that net, and set again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# Setup repair on the placed design
# The clock is still ideal here. The long paths cross the die between the units, so we repair
# them on placement parasitics now and again on the real tree after clock tree synthesis. The
# repair is capped at 2,000 moves: route_10 needed about 1,400, and on an RTL that misses the
# clock by several nanoseconds (route_12) it ran on for over an hour without closing.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 2000
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_tns

# Clock gates held through the tree builder
# clock_tree_synthesis moves each clock gate to the centre of its registers' bounding box. In
# route_20 that put the history write gates u_merge/g_write[0] and [1] inside u_hist[1], whence
# legalization took them above it, 220 um from their registers at that macro's pins below it:
# the gated trees' leaf nets crossed the macro, drew 20 and 5 antenna diodes at global route,
# and signoff_4 read a clock slew of 507 ps at typ on 69 register clock pins. The same move took
# u_merge/g_kept[13]'s gate away from its enable logic (133 fF on the enable, setup -0.258 ns).
# A gate that is FIRM stays where placement put it (a trial on route_20's placement: both write
# gates kept in their pin band); the tree stage sets the gates PLACED again after the tree.
set held_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr held_gates
    }
}
puts "Clock gates: $held_gates held in place for the tree builder"

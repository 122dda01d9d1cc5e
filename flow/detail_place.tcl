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

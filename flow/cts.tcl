# Timing after the clock tree
# Port budgets count from the mean clock arrival, so the constraints are read again on the tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# The hold margin here is CTS_HOLD_MARGIN. The flow's global-route stage reads HOLD_SLACK_MARGIN,
# which is 0: a margin there made its incremental repair chase one scan link for over 45 minutes
# (route_3), each buffer moving the endpoint's clock as much as its data. The setup margin here
# covers part of the loss that global-route parasitics show after the tree (about 0.9 ns in
# route_3), so that the slower repair at global route has less to do.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_MARGIN)
repair_timing_helper -setup_margin $::env(CTS_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $hold_margin
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns

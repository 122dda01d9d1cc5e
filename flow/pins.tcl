# Pin edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Free spans beside the macro stacks
set west_right $core_left
set east_left $core_right
set west_top $core_bottom
set east_top $core_bottom
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] / double($dbu) < $core_middle} {
        set west_right [expr {max($west_right, [$box xMax] / double($dbu))}]
        set west_top [expr {max($west_top, [$box yMax] / double($dbu))}]
    } else {
        set east_left [expr {min($east_left, [$box xMin] / double($dbu))}]
        set east_top [expr {max($east_top, [$box yMax] / double($dbu))}]
    }
}

# Pins keep 10 um from a macro's side and from the core corners, and 40 um from the top of a
# stack. The port registers are held level with their pins during global placement, and the
# top macro's output registers fill the rows just over the stack.
set clearance 10.0
set stack_clearance 40.0
set west_low [expr {$west_top + $stack_clearance}]
set east_low [expr {$east_top + $stack_clearance}]
set edge_high [expr {$core_top - $clearance}]
set north_low [expr {$west_right + $clearance}]
set north_high [expr {$east_left - $clearance}]

# Interfaces per edge, in order along the edge
set west_groups {{smp_*} {clk rst_n scan_*} {apb_*}}
set north_groups {{tfm_req_*} {tfm_rsp_*}}
set east_groups {{dmp_*}}

# Each interface gets a share of its span in proportion to its pin count.
proc constrain_edge {edge low high groups} {
    set counts {}
    foreach patterns $groups {
        lappend counts [llength [get_ports $patterns]]
    }
    set step [expr {($high - $low) / double([tcl::mathop::+ {*}$counts])}]
    foreach patterns $groups count $counts {
        set end [expr {$low + $count * $step}]
        set_io_pin_constraint -pin_names [get_ports $patterns] -region [format "%s:%.2f-%.2f" $edge $low $end]
        puts [format "Pins %-22s %3d on %-6s %.2f-%.2f um" $patterns $count $edge $low $end]
        set low $end
    }
}

constrain_edge left $west_low $edge_high $west_groups
constrain_edge top $north_low $north_high $north_groups
constrain_edge right $east_low $edge_high $east_groups

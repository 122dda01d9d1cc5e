# Constraints of one mode with the port budgets resolved on the routed tree

proc need {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "handoff: $what $path is missing or empty"
    }
}

foreach name {HANDOFF_CORNERS HANDOFF_NETLIST HANDOFF_MODE_SDC HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff: $name is not set"
    }
}
need $::env(HANDOFF_NETLIST) netlist
need $::env(HANDOFF_MODE_SDC) constraints
foreach corner $::env(HANDOFF_CORNERS) {
    foreach name [list HANDOFF_VIEWS_$corner HANDOFF_SPEF_$corner] {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "handoff: $name is not set"
        }
    }
    foreach view $::env(HANDOFF_VIEWS_$corner) {
        need $view "$corner view"
    }
    need $::env(HANDOFF_SPEF_$corner) "$corner parasitics"
}
set started [clock seconds]

# Every corner at once
# at_mean_arrival then picks the register nearest the mean arrival over all corners, so each
# reference pin written below holds at every corner.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
    foreach view $::env(HANDOFF_VIEWS_$corner) {
        read_liberty -corner $corner $view
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ceq_top
foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)

need $::env(HANDOFF_OUT) constraints
puts "handoff: [file tail $::env(HANDOFF_OUT)] in [expr {[clock seconds] - $started}] s"

# Timing model of the final netlist at one corner

proc need {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "handoff: $what $path is missing or empty"
    }
}

foreach name {HANDOFF_CORNER HANDOFF_VIEWS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff: $name is not set"
    }
}
set corner $::env(HANDOFF_CORNER)
foreach view $::env(HANDOFF_VIEWS) {
    need $view "$corner view"
}
need $::env(HANDOFF_NETLIST) netlist
need $::env(HANDOFF_SPEF) "$corner parasitics"
need $::env(HANDOFF_SDC) constraints
set started [clock seconds]

# Netlist and parasitics
# The model is built on the Verilog netlist rather than the database. Against the database,
# read_spef finds no net or pin of the scan port buffers, whose names hold brackets, and the
# supply ports would become signal pins of the model.
foreach view $::env(HANDOFF_VIEWS) {
    read_liberty $view
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ceq_top
read_spef $::env(HANDOFF_SPEF)

# Model
# The constraints carry no set_driving_cell, since the model builder would add the driver's
# delay at the clock port to every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ceq_top_$corner -cell_name ceq_top $::env(HANDOFF_LIB)

need $::env(HANDOFF_LIB) "timing model"
puts "handoff: $corner model in [expr {[clock seconds] - $started}] s"

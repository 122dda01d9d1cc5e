# LEF abstract and netlist of a routed database

foreach name {HANDOFF_DB HANDOFF_LEF HANDOFF_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff: $name is not set"
    }
}
set database $::env(HANDOFF_DB)
if {![file isfile $database] || [file size $database] == 0} {
    error "handoff: database $database is missing or empty"
}
set started [clock seconds]

read_db $database
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Supply and signal pins
# The chip joins the block's grid at its TopMetal1 straps, so an abstract without them on that
# layer is refused.
set file [open $::env(HANDOFF_LEF)]
set text [read $file]
close $file
foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\s.*?LAYER TopMetal1 ;.*?END $supply\\s" $text]} {
        error "handoff: the abstract has no $supply pin on TopMetal1"
    }
}
set block [ord::get_db_block]
set expected 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        incr expected
    }
}
set written [regexp -all -line {^\s*PIN } $text]
if {$written != $expected + 2} {
    error "handoff: the abstract has $written pins, the block $expected signal pins and two supplies"
}
puts "handoff: abstract with $expected signal pins and VDD, VSS on TopMetal1"

# Netlist
# Only cells without a signal pin (fill and taps) are left out. The flow's own netlist also drops
# the antenna diodes, which the layout and the parasitics hold.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
if {![file isfile $::env(HANDOFF_NETLIST)] || [file size $::env(HANDOFF_NETLIST)] == 0} {
    error "handoff: no netlist written to $::env(HANDOFF_NETLIST)"
}
puts "handoff: netlist without [llength $physical] masters ([join $physical {, }]), after [expr {[clock seconds] - $started}] s"

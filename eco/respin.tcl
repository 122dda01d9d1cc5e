# Metal-only respin of the routed base
# Run through the flow's environment (make respin) on the base's final database, copied to the
# variant respin as 6_respin_in.odb with its constraints. The result is 6_1_fill.odb, from which
# the flow's final report and GDS steps make 6_final.odb and .gds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_respin_in.odb 6_respin_in.sdc
set block [ord::get_db_block]

# Cells before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The layer adjustments are not kept in the database.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(RESPIN_MAP)

# The wires of every net that gained or lost a pin are removed, so that global and detailed
# routing connect them again. Every other wire and the fill stay.
set rerouted 0
foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "Respin: $rerouted routed nets lose their wires, [expr {[dict size $::touched] - $rerouted}] are new"
global_route -end_incremental

# The router's passes are capped. Read back from a routed database, its first passes mark hundreds
# of spacing violations away from any changed net (845 on route_5; 1,080, 895 and 889 in respin_2),
# which its fourth pass cleared to 5 in respin_2 and the timing ECO's to 0 on the same database
# (eco_3: 2,234, 1,126, 1,080, 6, then 0 in the fifth pass). The cap, RESPIN_ROUTE_PASSES in
# eco/eco.mk, leaves room for that; the router stops by itself at no marker. Only markers on
# changed nets and cells fail the respin; the sign-off run's DRC judges all of them.
# No antenna repair: a diode would be a new cell. check_antennas reports what is left.
set drc_report $::env(REPORTS_DIR)/respin_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter [expr {$::env(RESPIN_ROUTE_PASSES) - 1}] -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/respin_antennas.log

# Router markers on the changed nets and cells
set changed_sources [dict create]
foreach name [dict keys $::touched] {
    dict set changed_sources net:$name 1
}
foreach connection $::connection_names {
    dict set changed_sources inst:[lindex $connection 0] 1
}
set markers 0
set ours 0
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source [split [string trim $sources]] {
            if {[dict exists $changed_sources $source]} {
                incr ours
                puts "Respin: router marker on $source"
                break
            }
        }
    }
}
close $report
puts "Respin: $markers router markers, $ours of them on changed nets or cells"
if {$ours} {
    fail "$ours router markers on changed nets or cells"
}

# Cells after the change
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $before $name]} {
        fail "cell $name was added"
    } elseif {[dict get $before $name] ne $now} {
        fail "cell $name changed from [dict get $before $name] to $now"
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    fail "[dict size $before] cells before the change, [llength [$block getInsts]] after"
}
check_connections
if {$::failures} {
    error "Respin: $::failures failures after routing"
}
puts "Respin: every cell in place, every connection read back"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

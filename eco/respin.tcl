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

# Layer hops on long runs of the changed nets
# The gate of an input pin collects charge from the metal joined to it below the layer that first
# reaches the driver. The respin may add no diode, since a diode is a new cell, and in respin_3 on
# eco_9 three rerouted nets ran long on Metal3 into an input (Metal3 ratios 392.22 at
# u_merge/fanout5248/A, 276.79 and 241.04, against 200). repair_antennas does not serve here:
# with the base's nets routed it works on detailed routes and inserts only diodes. So each global
# route guide of a changed net on Metal2 or Metal3 that runs longer than the hop length keeps its
# own layer only in the tiles where another guide of the net meets it (its pins and branches),
# gets the layer above in those tiles, and the run itself goes two layers up, on the layer of the
# same direction (Metal4 over Metal2, Metal5 over Metal3), where the net reaches its driver.
set respin_hop_um 60
proc respin_hop_guides {net hop_um} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide getViaLayer] [$guide isCongested] [$guide isConnectedToTerm]]
    }
    set hops 0
    set kept {}
    set added {}
    foreach entry $guides {
        lassign $entry layer x0 y0 x1 y1
        set level [$layer getRoutingLevel]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        set tile [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
        if {$level < 2 || $level > 3 || $level + 2 > $top || $tile <= 0 ||
            $length < $hop_um * $dbu || $length < 3 * $tile} {
            lappend kept $entry
            continue
        }
        set above [$tech findRoutingLayer [expr {$level + 1}]]
        set jumper [$tech findRoutingLayer [expr {$level + 2}]]
        # Tiles along the run that another guide of the net on the next layer down or up meets,
        # and the run's two end tiles
        set stops [dict create 0 1 [expr {($length + $tile - 1) / $tile - 1}] 1]
        foreach other $guides {
            lassign $other other_layer ox0 oy0 ox1 oy1
            if {$other eq $entry || abs([$other_layer getRoutingLevel] - $level) != 1} {
                continue
            }
            if {$ox1 <= $x0 || $ox0 >= $x1 || $oy1 <= $y0 || $oy0 >= $y1} {
                continue
            }
            set from [expr {$horizontal ? max($ox0, $x0) - $x0 : max($oy0, $y0) - $y0}]
            set to [expr {$horizontal ? min($ox1, $x1) - $x0 : min($oy1, $y1) - $y0}]
            for {set index [expr {$from / $tile}]} {$index * $tile < $to} {incr index} {
                dict set stops $index 1
            }
        }
        foreach index [dict keys $stops] {
            set a [expr {($horizontal ? $x0 : $y0) + $index * $tile}]
            set b [expr {min($a + $tile, $horizontal ? $x1 : $y1)}]
            set tile_box [expr {$horizontal ? [list $a $y0 $b $y1] : [list $x0 $a $x1 $b]}]
            lappend added [list $layer {*}$tile_box NULL 0 0]
            lappend added [list $above {*}$tile_box NULL 0 0]
        }
        lappend added [list $jumper $x0 $y0 $x1 $y1 NULL 0 0 jumper]
        incr hops
    }
    if {!$hops} {
        return 0
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach entry [concat $kept $added] {
        lassign $entry layer x0 y0 x1 y1 via_layer congested term jumper
        # A guide of a wire names its own layer as its via layer, as global routing writes it.
        if {$via_layer eq "NULL" || $via_layer eq ""} {
            set via_layer $layer
        }
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        if {$term} {
            $guide setIsConnectedToTerm 1
        }
        if {$jumper eq "jumper"} {
            $guide setIsJumper 1
        }
    }
    $net setJumpers 1
    return $hops
}
set hopped_nets 0
set hops 0
foreach net [dict values $::touched] {
    set count [respin_hop_guides $net $respin_hop_um]
    if {$count} {
        incr hopped_nets
        incr hops $count
        puts "Respin: [$net getName] hops up on $count runs"
    }
}
puts "Respin: $hops runs of $hopped_nets changed nets hop two layers up"

# The router's passes are capped. Read back from a routed database, its first passes mark hundreds
# of spacing violations away from any changed net (845 on route_5; 1,080, 895 and 889 in respin_2),
# which its fourth pass cleared to 5 in respin_2 and the timing ECO's to 0 on the same database
# (eco_3: 2,234, 1,126, 1,080, 6, then 0 in the fifth pass). The cap, RESPIN_ROUTE_PASSES in
# eco/eco.mk, leaves room for that; the router stops by itself at no marker. Only markers on
# changed nets and cells fail the respin; the sign-off run's DRC judges all of them.
# No antenna repair: a diode would be a new cell. check_antennas reports what is left.
set drc_report $::env(REPORTS_DIR)/respin_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter [expr {$::env(RESPIN_ROUTE_PASSES) - 1}] -verbose 1]
detailed_route {*}$route_args

# Changed nets that still break an antenna rule lose their wires and hop up on shorter runs, then
# are routed again, up to two more times. The sign-off run's antenna check judges the result.
for {set antenna_round 1} {1} {incr antenna_round} {
    set breaking {}
    foreach net [dict values $::touched] {
        if {[check_antennas -net [$net getName]] > 0} {
            lappend breaking $net
        }
    }
    puts "Respin: antenna round $antenna_round, [llength $breaking] changed nets break an antenna rule"
    if {![llength $breaking] || $antenna_round > 2} {
        break
    }
    set hopped 0
    foreach net $breaking {
        set wire [$net getWire]
        set count [respin_hop_guides $net [expr {$respin_hop_um / ($antenna_round + 1)}]]
        puts "Respin: [$net getName] breaks an antenna rule; $count more runs hop up"
        if {$count && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr hopped
        }
    }
    if {!$hopped} {
        break
    }
    detailed_route {*}$route_args
}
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

# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents: master and count
set cluster {
    sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_nand4_1 2  sg13g2_nor4_1 2
    sg13g2_a22oi_1 2  sg13g2_o21ai_1 2  sg13g2_mux2_1 2  sg13g2_xor2_1 2
    sg13g2_inv_1 2    sg13g2_buf_2 2    sg13g2_sdfrbpq_1 2
}
# The merge comparator's group carries a late change to the threshold select, which needs
# 16 MUX2 and 12 four-input gates in one place.
set merge_group {
    sg13g2_mux2_1 16  sg13g2_nand4_1 6  sg13g2_nor4_1 6  sg13g2_nor2_1 2  sg13g2_buf_2 2
}

# Units and the clock their spare flops hang on
set units {
    u_capture clk  u_framebuf clk  u_correlator clk  u_merge clk
    u_canceller clk  u_equalizer clk  u_sched clk  u_regs apb_pclk
}

proc master_area {masters} {
    set area 0.0
    foreach {name count} $masters {
        set master [[ord::get_db] findMaster $name]
        set area [expr {$area + $count * [$master getWidth] * [$master getHeight]}]
    }
    return $area
}

# Cell area and placed cells of each unit
set unit_area [dict create]
set unit_cells [dict create]
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set total_area [expr {$total_area + $area}]
    if {[regexp {^([^./]+)[./]} [$inst getName] -> unit] && [dict exists $units $unit]} {
        dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
        dict lappend unit_cells $unit $inst
    }
}
dict for {unit clock} $units {
    if {![dict exists $unit_cells $unit]} {
        error "Spares: no placed cell belongs to $unit."
    }
}

# Cluster count per unit: 2.4% of its cell area here, at least one cluster
# The tree and the repairs after this point add 15 to 20% to the cell area, so 2.4% now ends near
# the planned 2% of the final area (route_5 ended at 1.67% from 2%).
set cluster_area [master_area $cluster]
set spare_share 0.024

# Cluster sites: cells of the unit spread evenly in placement order
proc cluster_sites {cells count} {
    set points {}
    foreach inst $cells {
        lappend points [$inst getLocation]
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    set step [expr {[llength $points] / double($count)}]
    set sites {}
    for {set k 0} {$k < $count} {incr k} {
        lappend sites [lindex $points [expr {int(($k + 0.5) * $step)}]]
    }
    return $sites
}

# One spare group at a site: flops on the ungated clock with their reset tied off, every other
# input tied low, eight to a tie cell
proc add_group {name masters site clock} {
    set block [ord::get_db_block]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    set group {}
    set low_net ""
    set low_loads 8
    set high_net ""
    foreach {master_name count} $masters {
        set master [[ord::get_db] findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master "spare_${name}_[llength $group]"]
            lappend group $inst
            foreach mterm [$master getMTerms] {
                set pin_name [$mterm getName]
                set pin [$inst findITerm $pin_name]
                if {[$mterm getSigType] eq "POWER"} {
                    $pin connect $vdd
                } elseif {[$mterm getSigType] eq "GROUND"} {
                    $pin connect $vss
                } elseif {$pin_name eq "CLK"} {
                    $pin connect [[$block findBTerm $clock] getNet]
                } elseif {$pin_name eq "RESET_B"} {
                    if {$high_net eq ""} {
                        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "spare_${name}_[llength $group]"]
                        lappend group $tie
                        set high_net [odb::dbNet_create $block "[$tie getName]_net"]
                        [$tie findITerm L_HI] connect $high_net
                    }
                    $pin connect $high_net
                } elseif {[$mterm getIoType] eq "INPUT" && $pin_name ni {SCD SCE}} {
                    if {$low_loads == 8} {
                        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "spare_${name}_[llength $group]"]
                        lappend group $tie
                        set low_net [odb::dbNet_create $block "[$tie getName]_net"]
                        [$tie findITerm L_LO] connect $low_net
                        set low_loads 0
                    }
                    $pin connect $low_net
                    incr low_loads
                }
            }
        }
    }
    lassign $site x y
    foreach inst $group {
        [$inst findITerm VDD] connect $vdd
        [$inst findITerm VSS] connect $vss
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return $group
}

# Clusters in every unit
set spare_area 0.0
dict for {unit clock} $units {
    set count [expr {max(1, int(round($spare_share * [dict get $unit_area $unit] / $cluster_area)))}]
    set cells 0
    set index 0
    foreach site [cluster_sites [dict get $unit_cells $unit] $count] {
        set cells [expr {$cells + [llength [add_group ${unit}_$index $cluster $site $clock]]}]
        incr index
    }
    set spare_area [expr {$spare_area + $count * $cluster_area}]
    puts [format "Spares: %-13s %3d clusters, %4d cells" $unit $count $cells]
}

# Regions of the floorplan that no unit's clusters reached get one of their own, amid their cells.
# The transform port registers in the north band, for example, belong to units whose clusters
# fall in the centre column.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_right [$core xMin]
set east_left [$core xMax]
set west_top [$core yMin]
set east_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < $middle} {
            set west_right [expr {max($west_right, [$box xMax])}]
            set west_top [expr {max($west_top, [$box yMax])}]
        } else {
            set east_left [expr {min($east_left, [$box xMin])}]
            set east_top [expr {max($east_top, [$box yMax])}]
        }
    }
}
set band_bottom [expr {[$core yMax] - 100 * $dbu}]
set regions [list \
    north-west [list [$core xMin] $west_top $west_right [$core yMax]] \
    north-east [list $east_left $east_top [$core xMax] [$core yMax]] \
    north-band [list $west_right $band_bottom $east_left [$core yMax]] \
    centre [list $west_right [$core yMin] $east_left $band_bottom]]

# The pin channels between facing macros count as regions of their own.
set channel 0
foreach lower [$block getInsts] {
    if {![[$lower getMaster] isBlock] || [$lower getOrient] ne "MX"} {
        continue
    }
    set low [$lower getBBox]
    foreach upper [$block getInsts] {
        if {![[$upper getMaster] isBlock] || [$upper getOrient] ne "R0"} {
            continue
        }
        set high [$upper getBBox]
        set gap [expr {[$high yMin] - [$low yMax]}]
        if {[$high xMin] == [$low xMin] && $gap > 0 && $gap < 200 * $dbu} {
            lappend regions channel-$channel [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
            incr channel
        }
    }
}
foreach {region box} $regions {
    lassign $box left bottom right top
    set cells {}
    set spares 0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[[$inst getMaster] isBlock] || $x < $left || $x >= $right || $y < $bottom || $y >= $top} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr spares
        } else {
            lappend cells $inst
        }
    }
    if {$spares == 0 && [llength $cells] > 0} {
        set site [lindex [cluster_sites $cells 1] 0]
        set added [add_group region_$region $cluster $site clk]
        set spare_area [expr {$spare_area + $cluster_area}]
        puts [format "Spares: region %-10s 1 cluster,  %4d cells" $region [llength $added]]
    }
}

# The comparator's group sits at its result register (keep), else amid the merge unit.
set comparator_site [lindex [cluster_sites [dict get $unit_cells u_merge] 1] 0]
foreach inst [dict get $unit_cells u_merge] {
    if {[regexp {^u_merge[./]keep\$} [$inst getName]]} {
        set comparator_site [$inst getLocation]
    }
}
set group [add_group u_merge_comparator $merge_group $comparator_site clk]
set spare_area [expr {$spare_area + [master_area $merge_group]}]
puts [format "Spares: merge comparator group, %d cells" [llength $group]]
puts [format "Spares: %.0f um2, %.2f%% of the cell area" [expr {$spare_area / $dbu / $dbu}] \
    [expr {100.0 * $spare_area / $total_area}]]

# Spare-cell map of a placed or routed database
# Usage, from the project root: openroad -no_init -exit scripts/spare_map.tcl
# SPARE_DB names another database.

if {![info exists ::env(SPARE_DB)]} {
    set ::env(SPARE_DB) build/flow/results/ihp-sg13g2/ceq_top/base/6_final.odb
}
set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}
proc pass {message} {
    puts "pass: $message"
}

if {![file exists $::env(SPARE_DB)]} {
    puts "FAIL: SPARE_DB $::env(SPARE_DB) does not name a file"
    exit 1
}
if {[catch {read_db $::env(SPARE_DB)} message]} {
    puts "FAIL: cannot read $::env(SPARE_DB): $message"
    exit 1
}
puts "Database: $::env(SPARE_DB)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Regions as the placement hook draws them
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_right [$core xMin]
set east_left [$core xMax]
set west_top [$core yMin]
set east_top [$core yMin]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
set channel 0
foreach lower $macros {
    foreach upper $macros {
        lassign $lower lower_orientation left bottom right top
        lassign $upper upper_orientation upper_left upper_bottom
        if {$lower_orientation eq "MX" && $upper_orientation eq "R0" && $upper_left == $left &&
            $upper_bottom > $top && $upper_bottom - $top < 200 * $dbu} {
            lappend regions channel-$channel [list $left $top $right $upper_bottom]
            incr channel
        }
    }
}
if {$channel == 0} {
    fail "no macro channel found"
}
proc region_of {inst} {
    upvar #0 regions regions
    lassign [$inst getLocation] x y
    foreach {name box} $regions {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return $name
        }
    }
    return elsewhere
}

# Whether a tie cell drives a net
proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc buffer_like {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Whether a net has a load other than a scan input or a scan output, through buffers
proc functional_load {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                return 1
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[buffer_like $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$load getMTerm] getName] ne "SCD"} {
                return 1
            }
        }
    }
    return 0
}

# A spare is used once an input has left its tie net or its output drives a load. A spare
# flop keeps its clock and scan pins, so only its data and reset inputs and a functional load
# on Q count.
proc spare_used {inst} {
    set flop [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$flop && $pin in {CLK SCD SCE}} {
                continue
            }
            if {![tied $net]} {
                return 1
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {$flop && [functional_load $net]} {
                return 1
            }
            if {!$flop && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                return 1
            }
        }
    }
    return 0
}

# The clock port behind a clock pin, through buffers and inverters; "gated" behind a clock gate
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        set inst [$driver getInst]
        if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
            return gated
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Flops on the scan chains, walked from scan_in[N] through the scan inputs
set chained [dict create]
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    incr chains
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set next NULL
        set pending [list $net]
        while {[llength $pending] && $next eq "NULL"} {
            set pending [lassign $pending net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[[$load getMTerm] getName] eq "SCD"} {
                    set next [$load getInst]
                    break
                }
                if {[buffer_like [$load getInst]]} {
                    foreach output [[$load getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
        if {$next eq "NULL" || [dict exists $chained [$next getName]]} {
            break
        }
        dict set chained [$next getName] [$bterm getName]
        set net [[$next findITerm Q] getNet]
    }
}
if {$chains == 0} {
    fail "the database has no scan_in port"
}

# Census
set cell_area [dict create]
set spare_area [dict create]
set census [dict create]
set total_cell_area 0.0
set total_spare_area 0.0
set group [dict create]
set group_used 0
set keep NULL
set used_spares {}
set flops 0
set misclocked 0
set unchained 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    if {[regexp {^u_merge[./]keep\$} $name] && [regexp {^sg13g2_sdf} $master_name]} {
        set keep $inst
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set region [region_of $inst]
    set total_cell_area [expr {$total_cell_area + $area}]
    dict set cell_area $region [expr {[dict exists $cell_area $region] ? [dict get $cell_area $region] + $area : $area}]
    if {![string match spare_* $name] || [regexp {^sg13g2_tie} $master_name]} {
        continue
    }

    set used [spare_used $inst]
    if {$used} {
        lassign [$inst getLocation] x y
        lappend used_spares [list $region $name $master_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    dict update census $region counts {
        dict incr counts "$master_name placed"
        dict incr counts "$master_name used" $used
    }
    set total_spare_area [expr {$total_spare_area + $area}]
    dict set spare_area $region [expr {[dict exists $spare_area $region] ? [dict get $spare_area $region] + $area : $area}]
    if {[string match spare_u_merge_comparator_* $name]} {
        dict lappend group $master_name $inst
        incr group_used $used
    }

    if {[regexp {^sg13g2_sdf} $master_name]} {
        incr flops
        set planned [expr {[string match spare_u_regs_* $name] ? "apb_pclk" : "clk"}]
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL"} {
            if {[incr misclocked] <= 5} {
                fail "spare flop $name has an unconnected clock pin"
            }
        } elseif {[set port [clock_port $clock]] ne $planned} {
            if {[incr misclocked] <= 5} {
                fail "spare flop $name is clocked from '$port', planned an ungated $planned leaf"
            }
        }
        if {![dict exists $chained $name] && [incr unchained] <= 5} {
            fail "spare flop $name is on no scan chain"
        }
    }
}

# Map
set masters {}
dict for {region counts} $census {
    foreach key [dict keys $counts] {
        set master_name [lindex $key 0]
        if {$master_name ni $masters} {
            lappend masters $master_name
        }
    }
}
set masters [lsort $masters]
set totals [dict create]
foreach {region box} [concat $regions elsewhere {{}}] {
    if {![dict exists $cell_area $region]} {
        continue
    }
    set area [dict get $cell_area $region]
    set spares [expr {[dict exists $spare_area $region] ? [dict get $spare_area $region] : 0.0}]
    puts ""
    puts [format "Region %s: cells %.0f um2, spares %.0f um2 (%.2f%%)" $region $area $spares [expr {100.0 * $spares / $area}]]
    puts [format "  %-18s %6s %6s %6s" cell placed used left]
    set counts [expr {[dict exists $census $region] ? [dict get $census $region] : {}}]
    foreach master_name $masters {
        if {![dict exists $counts "$master_name placed"]} {
            continue
        }
        set placed [dict get $counts "$master_name placed"]
        set used [dict get $counts "$master_name used"]
        puts [format "  %-18s %6d %6d %6d" $master_name $placed $used [expr {$placed - $used}]]
        dict incr totals "$master_name placed" $placed
        dict incr totals "$master_name used" $used
    }
    # A pin channel holds only the macros' output registers and address selects, and its middle
    # is kept for wiring, so the clusters beside its mouth serve it.
    if {![dict size $counts] && $region ne "elsewhere" && ![string match channel-* $region]} {
        fail [format "region %s holds %.0f um2 of cells and no spare" $region $area]
    }
}
puts ""
puts "All regions"
puts [format "  %-18s %6s %6s %6s" cell placed used left]
set all_placed 0
set all_used 0
foreach master_name $masters {
    set placed [dict get $totals "$master_name placed"]
    set used [dict get $totals "$master_name used"]
    puts [format "  %-18s %6d %6d %6d" $master_name $placed $used [expr {$placed - $used}]]
    incr all_placed $placed
    incr all_used $used
}
puts [format "  %-18s %6d %6d %6d" total $all_placed $all_used [expr {$all_placed - $all_used}]]
puts ""

# Used spares, and design pins on spare tie nets
if {[llength $used_spares]} {
    puts "Used spares"
    puts [format "  %-12s %-34s %-18s %s" region cell master "place (um)"]
    foreach entry [lsort -index 0 [lsort -index 1 -dictionary $used_spares]] {
        lassign $entry region name master_name x y
        puts [format "  %-12s %-34s %-18s (%.2f, %.2f)" $region $name $master_name $x $y]
    }
    puts ""
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_tielo"} {
        continue
    }
    foreach load [[[$inst findITerm L_LO] getNet] getITerms] {
        if {[$load isInputSignal] && ![string match spare_* [[$load getInst] getName]]} {
            puts "Spare tie [$inst getName] holds [[$load getInst] getName]/[[$load getMTerm] getName] low"
        }
    }
}
puts ""

# Checks
set share [expr {$total_cell_area > 0 ? 100.0 * $total_spare_area / $total_cell_area : 0.0}]
if {$share < 1.5} {
    fail [format "spares take %.2f%% of the cell area (%.0f of %.0f um2), under 1.5%%" $share $total_spare_area $total_cell_area]
} else {
    pass [format "spares take %.2f%% of the cell area (%.0f of %.0f um2)" $share $total_spare_area $total_cell_area]
}

# The threshold change of the respin needs this group whole, beside the keep register.
set missing {}
foreach {master_name count} {sg13g2_mux2_1 16 sg13g2_nand4_1 6 sg13g2_nor4_1 6 sg13g2_nor2_1 2 sg13g2_buf_2 2} {
    set found [expr {[dict exists $group $master_name] ? [llength [dict get $group $master_name]] : 0}]
    if {$found < $count} {
        lappend missing "$master_name $found of $count"
    }
}
if {[llength $missing]} {
    fail "the merge comparator group is incomplete: [join $missing {, }]"
} else {
    set cells [concat {*}[dict values $group]]
    set summary [format "merge comparator group complete, %d of %d cells used" $group_used [llength $cells]]
    if {$keep ne "NULL"} {
        lassign [$keep getLocation] keep_x keep_y
        set reach 0.0
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set reach [expr {max($reach, (abs($x - $keep_x) + abs($y - $keep_y)) / double($dbu))}]
        }
        append summary [format ", all within %.0f um of %s" $reach [$keep getName]]
    }
    pass $summary
}

if {$flops == 0} {
    fail "no spare flop found"
}
if {$misclocked} {
    fail "$misclocked of $flops spare flops are not on an ungated clk or apb_pclk leaf"
} else {
    pass "$flops spare flops on ungated clk and apb_pclk leaves"
}
if {$unchained} {
    fail "$unchained of $flops spare flops are on no scan chain"
} else {
    pass "$flops spare flops on the $chains scan chains"
}

if {$failures} {
    puts "spare_map: $failures failures"
    exit 1
}
puts "spare_map: all checks passed"
exit 0

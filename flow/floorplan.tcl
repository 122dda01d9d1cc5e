# Outline from the synthesized area

# ABC's buffers come out and the scan flops go in before the area is taken. The floorplan step
# removes the buffers anyway, and scan_replace crashes once the power grid exists.
remove_buffers
scan_replace

# Tie cells shared by eight loads
# The stock repair gives every tied pin a tie cell of its own, which was 6,144 tiehi cells
# (0.045 mm2) for the reset pins of flops without a reset. A tie drives up to eight cell pins of one
# module, taken in name order so that they belong to one register, and the placer puts it among
# them. Macro pins and ports keep a tie each, beside the pin.
set block [ord::get_db_block]
set tie_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {$cell ne "sg13g2_tiehi" && $cell ne "sg13g2_tielo"} {
        continue
    }
    set output [$inst findITerm [expr {$cell eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set cell_loads {}
    set single_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend single_loads $iterm
        } else {
            lappend cell_loads [list [[$iterm getInst] getName] $iterm]
        }
    }
    set groups {}
    set group {}
    set module ""
    foreach entry [lsort -dictionary -index 0 $cell_loads] {
        set name [lindex $entry 0]
        set parent [string range $name 0 [string last "/" $name]]
        if {[llength $group] == 8 || ($group ne {} && $parent ne $module)} {
            lappend groups $group
            set group {}
        }
        set module $parent
        lappend group [lindex $entry 1]
    }
    if {$group ne {}} {
        lappend groups $group
    }
    foreach iterm $single_loads {
        lappend groups [list $iterm]
    }

    # The original tie keeps one port alone, or else the first group. Scan takes each tied
    # scan_out port over by its own tie.
    set ports [$net getBTerms]
    set first [expr {[llength $ports] == 0}]
    foreach group [concat $groups [lrange $ports 1 end]] {
        if {$first} {
            set first 0
            continue
        }
        incr tie_count
        set tie [odb::dbInst_create $block $master "tie_share_$tie_count"]
        set tie_net [odb::dbNet_create $block "tie_share_${tie_count}_net"]
        $tie_net setSigType SIGNAL
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        foreach load $group {
            $load disconnect
            $load connect $tie_net
        }
    }

    # Each port's net takes the port's name
    foreach port $ports {
        set port_net [$port getNet]
        set taken [$block findNet [$port getName]]
        if {$taken ne "NULL" && $taken ne $port_net} {
            $taken rename "tie_net_[$taken getId]"
        }
        $port_net rename [$port getName]
    }
}
puts "Ties: $tie_count tie cells added, eight loads at most on each"

# Cell and macro area, as OpenROAD counts it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Cells still to come: spares at 2% of the cell area, then port, repair and clock buffers. The
# Liberty fanout limit of 8 alone brings about 8,000 repair buffers at placement, and the tree
# with its hold repair took the cells from 1.03 to 1.30 mm2 by the end of clock tree synthesis.
# That growth held a tie cell for each tied pin (0.055 mm2), which are now counted above and
# shared, so the buffers are planned at 23% of the cell area.
set spare_share 0.02
set buffer_share 0.23
set final_cell_area [expr {$cell_area * (1.0 + $spare_share + $buffer_share)}]

# 3:2 core at 53.75% utilization, macros included, inside the specification's 52 to 54%
set utilization 0.5375
set aspect 1.5
set core_area [expr {($final_cell_area + $macro_area) / $utilization}]

# Whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]

# Margins for the pins, in whole sites and rows: 4.8 um at the west and east edges, one row
# (3.78 um) at the north and south
# The pins sit on the die edge and their wires run straight into the core, so the margin only
# needs the pins' own access. At 10 um it cost 0.1 mm2 of the 5.6 mm2 die limit. With two rows
# (7.56 um) at the north and south, the die limit left 508 rows; one row leaves room for 509, a core
# 0.4% larger, which the repaired RTL's cells need to stay within 54% utilization.
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

# The die stays within the specification's 5.6 mm2 even when the cells grow: rows come off the core
# until it fits, and the timing ECO then takes out hold buffers down to its utilization target.
set die_limit 5.595e6
while {(2 * $margin_x + $core_width) * (2 * $margin_y + $core_height) > $die_limit} {
    incr rows -1
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
}

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2 after scan replacement, %.0f um2 planned, macros %.0f um2" \
    $cell_area $final_cell_area $macro_area]
puts [format "Outline: core %.2f x %.2f um, %.3f mm2, die %s" $core_width $core_height \
    [expr {$core_width * $core_height / 1e6}] $::env(DIE_AREA)]

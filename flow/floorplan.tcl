# Outline from the synthesized area

# ABC's buffers come out and the scan flops go in before the area is taken. The floorplan step
# removes the buffers anyway, and scan_replace crashes once the power grid exists.
remove_buffers
scan_replace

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
# with its hold repair took the cells from 1.03 to 1.30 mm2 by the end of clock tree synthesis,
# so the buffers are planned at 28% of the cell area.
set spare_share 0.02
set buffer_share 0.28
set final_cell_area [expr {$cell_area * (1.0 + $spare_share + $buffer_share)}]

# 3:2 core at 53% utilization, macros included
set utilization 0.53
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

# About 10 um for the pins, in whole sites and rows
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2 after scan replacement, %.0f um2 planned, macros %.0f um2" \
    $cell_area $final_cell_area $macro_area]
puts [format "Outline: core %.2f x %.2f um, %.3f mm2, die %s" $core_width $core_height \
    [expr {$core_width * $core_height / 1e6}] $::env(DIE_AREA)]

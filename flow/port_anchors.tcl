# Port registers at their pins
# The transform link leaves under 3 ns inside the block for the pin, its wire and the port flop,
# so every flop that a signal port reaches directly is fixed just inside its pin for global
# placement. The placer then pulls the logic behind it toward the edge. The flops are freed
# again after global placement. The APB held word is held beside the west APB pins the same way,
# since it lay up to 767 um from them in route_5.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [expr {12 * $dbu}]

proc port_flops {net direction} {
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {($direction eq "INPUT" && $pin eq "D") || ($direction eq "OUTPUT" && $pin eq "Q")} {
            lappend flops $inst
        }
    }
    return $flops
}

set anchored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![regexp {^(smp|tfm|dmp|apb)_} [$bterm getName]]} {
        continue
    }
    set flops [port_flops $net [$bterm getIoType]]
    if {[llength $flops] != 1} {
        continue
    }
    set flop [lindex $flops 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$core yMax]} {
        set y [expr {[$core yMax] - $inset}]
    } elseif {$x <= [$core xMin]} {
        set x [expr {[$core xMin] + $inset}]
    } elseif {$x >= [$core xMax]} {
        set x [expr {[$core xMax] - $inset - [[$flop getMaster] getWidth]}]
    }
    $flop setLocation $x [expr {$y - $y % $row_height}]
    $flop setPlacementStatus FIRM
    incr anchored
}
puts "Anchors: $anchored port registers fixed beside their pins for global placement"

# After global placement

# Free the macro output registers that were held at their pins
set block [ord::get_db_block]
set held [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        dict set held [$inst getName] 1
    }
}

# Clock gates of held registers beside them
# A clock gate of which three quarters or more of the registers were held at macro pins is moved
# to the centroid of those registers. Left to the placer, the history write gate u_merge/g_write[1]
# (66 of its 75 registers held) sat above u_hist[1] in route_16 while its registers lay at that
# macro's pins below it, so its leaf clock nets crossed the macro, where no vertical layer is free,
# and the router took them round it. The frame-buffer channel and stack gates and the history read
# gates (all registers held) sat 90 to 470 um from theirs. Detailed placement legalizes the gates.
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    set total 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr total
        if {[dict exists $held [[$iterm getInst] getName]]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0 || 4 * $count < 3 * $total} {
        continue
    }
    lassign [$inst getLocation] x0 y0
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $inst setLocation $x $y
    puts [format "Clock gate %s moved %.0f um to %d of its %d registers" [$inst getName] \
        [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}] $count $total]
    incr moved
}
puts "Clock gates: $moved moved beside their held registers"

# Tie cells regrouped by place
# The floorplan shares each tie among up to eight pins of one module in name order, which left
# 5% of the tie nets over 170 um and one at 1.4 mm after global placement in place_8. The pins
# that share ties are now grouped again by 50 um bins, eight at most, with a tie at the centre of
# each group. Ties of macro pins and ports keep their nets.
set bin [expr {50 * [$block getDbUnitsPerMicron]}]
set regrouped 0
foreach cell {sg13g2_tiehi sg13g2_tielo} {
    set master [[ord::get_db] findMaster $cell]
    set output [expr {$cell eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads {}
        set shared 1
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set shared 0
            }
            lappend loads $iterm
        }
        if {!$shared} {
            continue
        }
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $iterm]
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    dict for {key members} $bins {
        set members [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first 8} {
            set group [lrange $members $first [expr {$first + 7}]]
            incr regrouped
            set tie [odb::dbInst_create $block $master "tie_group_$regrouped"]
            set net [odb::dbNet_create $block "tie_group_${regrouped}_net"]
            $net setSigType SIGNAL
            [$tie findITerm $output] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $group {
                set iterm [lindex $member 1]
                $iterm connect $net
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
        }
    }
}
puts "Ties: $regrouped shared tie cells after regrouping by place"

source $::env(FLOW_HOOKS)/spares.tcl
source $::env(FLOW_HOOKS)/scan.tcl
source $::env(FLOW_HOOKS)/channels.tcl

# Port, scan and spare cells on the supply nets
global_connect

# Density of the plan's regions
# The centre column is split at 100 um below the core top, the reach of the transform port flops.
set dbu [$block getDbUnitsPerMicron]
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
foreach {name box} $regions {
    lassign $box left bottom right top
    set cell_area 0.0
    set units [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cell_area [expr {$cell_area + $area}]
        set unit [expr {[regexp {^([^./]+)[./]} [$inst getName] -> unit] ? $unit : "top"}]
        dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $area : $area}]
    }
    set share {}
    foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing $units] {
        if {$area > 0.05 * $cell_area} {
            lappend share [format "%s %.0f%%" $unit [expr {100.0 * $area / $cell_area}]]
        }
    }
    puts [format "Region %-10s density %4.1f%% of %7.0f um2: %s" $name \
        [expr {100.0 * $cell_area / (double($right - $left) * ($top - $bottom))}] \
        [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}] [join $share ", "]]
}

# Gated clock trees rebuilt beside their registers, for the timing ECO (flow/eco.tcl)
#
# The tree builder draws each gated tree from the centre of its registers' bounding box. The
# history write gates u_merge/g_write[0] and g_write[1] clock 64 data registers in the pin band of
# their SRAM and nine write-address registers about 800 um away, so the centre of each tree lies
# inside u_hist[1]; in route_21 the root and 11 of the 16 leaf buffers of g_write[1] stand above
# that SRAM while their registers are below it, the leaf nets cross it, and sign-off read a clock
# slew of 435 ps on 70 register clock pins of these two trees (signoff_6; limit 150 ps).
#
# A rebuilt tree keeps its gate and registers, and replaces every buffer below the gate:
# - the registers fall into islands, registers closer than the link distance joining one island;
# - each island is split at the median of its wider spread until no part has more than eight
#   registers, and each part gets a leaf buffer at its centre; an island of more than eight
#   leaves gets a level of buffers over groups of leaves, split the same way, and one buffer at
#   its centre drives that level or its leaves;
# - a root buffer beside the gate drives the island nearest the gate, and a chain of buffers at
#   most the repeater distance apart, along the L-shaped path that crosses fewer macros, carries
#   the clock to each other island;
# - islands are then brought to one arrival with delay cells ahead of their top buffer, and the
#   tree to its old mean arrival with delay cells between the gate and the root.
# The new nets have no wires until the ECO routes them, so each is given a lumped wire load from
# its pins' bounding box while the ECO times it.
#
# The old mean is kept only within clock_rebuild_band of the median register arrival of the clock.
# On route_29 the old tree of g_write[1] averaged 3.887 ns at slow, against a median of 3.287 ns,
# and the rebuilt tree kept that lateness with 1.1 ns of delay cells: its write-address registers
# ended at 3.857 ns, the late end of the clock, and the skew over the registers read 0.946 ns on
# eco_20. The same happens in reverse to a gate that the placer put far from all of its
# registers: u_merge/g_write[1].u_low_gate stood 616 um from the nearest of its 32 registers, its
# sg13g2_slgcp_1 drove a 950 um net, and the tree builder's leaf for the three registers furthest
# out read a clock slew of 178 ps at typ. The ECO rebuilds such trees as well
# (clock_rebuild_far_gates).

set clock_rebuild_link_um 150
set clock_rebuild_repeater_um 400
set clock_rebuild_fanout 8
set clock_rebuild_window 0.05
set clock_rebuild_band 0.15
# Wire capacitance per micron of bounding-box half perimeter, in pF: the platform's Metal3
# capacitance (0.183 fF/um) with the 1.2 of flow/grt.tcl and about 10% for the Steiner tree.
set clock_rebuild_cap_per_um 0.00024

# Arrival of a clock pin at one scene, midway between early and late. With two corners loaded,
# the pin properties mix the fast early and the slow late arrival, so the scene's paths are read.
proc clock_rebuild_arrival {pin scene clock} {
    set vertex [lindex [$pin vertices] 0]
    set early ""
    set late ""
    foreach min_max {min max} {
        set iterator [$vertex path_iterator rise $min_max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {![regexp {^\S+ (\S+) \S+ (\S+)} [$path tag] -> path_scene path_clock]
                || $path_scene ne $scene || $path_clock ne $clock} {
                continue
            }
            set value [expr {[$path arrival] * 1e9}]
            if {$min_max eq "min" && ($early eq "" || $value < $early)} {
                set early $value
            } elseif {$min_max eq "max" && ($late eq "" || $value > $late)} {
                set late $value
            }
        }
        $iterator finish
    }
    if {$early eq "" || $late eq ""} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc clock_rebuild_sta_pin {iterm} {
    sta::find_pin [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc clock_rebuild_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Mean arrival of a list of register clock pins (dbITerms) at the slow scene
proc clock_rebuild_mean {sinks clock} {
    sta::find_timing
    set sum 0.0
    set count 0
    foreach iterm $sinks {
        set value [clock_rebuild_arrival [clock_rebuild_sta_pin $iterm] slow $clock]
        if {$value eq ""} {
            error "Clock rebuild: [[$iterm getInst] getName] has no arrival of $clock at the slow scene"
        }
        set sum [expr {$sum + $value}]
        incr count
    }
    return [list [expr {$sum / $count}] [tcl::mathfunc::min {*}[lmap iterm $sinks {
        clock_rebuild_arrival [clock_rebuild_sta_pin $iterm] slow $clock}]] [tcl::mathfunc::max {*}[lmap iterm $sinks {
        clock_rebuild_arrival [clock_rebuild_sta_pin $iterm] slow $clock}]]]
}

# Points are {item x y}. Single-link islands: points closer than the link (Manhattan) join.
proc clock_rebuild_islands {points link} {
    set count [llength $points]
    set label {}
    for {set i 0} {$i < $count} {incr i} {
        lappend label $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] - xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $points $j] - xj yj
            if {abs($xi - $xj) + abs($yi - $yj) < $link} {
                set from [lindex $label $j]
                set to [lindex $label $i]
                if {$from != $to} {
                    for {set k 0} {$k < $count} {incr k} {
                        if {[lindex $label $k] == $from} {
                            lset label $k $to
                        }
                    }
                }
            }
        }
    }
    set islands [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict lappend islands [lindex $label $i] [lindex $points $i]
    }
    return [dict values $islands]
}

# Median splits along the wider spread until no part has more than the limit
proc clock_rebuild_bisect {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_rebuild_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [clock_rebuild_bisect [lrange $sorted $half end] $limit]]
}

proc clock_rebuild_centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# A point inside a macro (with a 3 um margin) moves to the nearest point outside it.
proc clock_rebuild_clear {x y} {
    set block [ord::get_db_block]
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $margin}]
        set right [expr {[$box xMax] + $margin}]
        set bottom [expr {[$box yMin] - $margin}]
        set top [expr {[$box yMax] + $margin}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $moves] 0] - x y
        }
    }
    list $x $y
}

# Macros that a straight segment crosses
proc clock_rebuild_crossings {x0 y0 x1 y1} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax] &&
            max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]} {
            incr count
        }
    }
    return $count
}

# New buffer driven by a net, placed at a point; returns its output net
proc clock_rebuild_buffer {master_name x y in_net} {
    global clock_rebuild_count clock_rebuild_cells
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set name clock_rebuild_$clock_rebuild_count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clock_rebuild_net_$clock_rebuild_count]
    incr clock_rebuild_count
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } else {
            $iterm connect $in_net
        }
    }
    lassign [clock_rebuild_clear $x $y] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend clock_rebuild_cells $inst
    return $net
}

# A delay cell between a buffer's input pin and its net
proc clock_rebuild_delay {buffer master_name} {
    set input [$buffer findITerm A]
    set in_net [$input getNet]
    lassign [$buffer getLocation] x y
    $input disconnect
    set net [clock_rebuild_buffer $master_name $x $y $in_net]
    $input connect $net
}

# Lumped wire load of each new net from its pins' bounding box
proc clock_rebuild_loads {gate_net} {
    global clock_rebuild_cells clock_rebuild_cap_per_um
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets [dict create [$gate_net getName] $gate_net]
    foreach inst $clock_rebuild_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    dict for {name net} $nets {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set_load [expr {$clock_rebuild_cap_per_um * $length}] [get_nets [string map {\\[ [ \\] ]} $name]]
    }
}

# The lumped loads off again, once the nets are routed and extracted
proc clock_rebuild_unload {} {
    global clock_rebuild_cells
    set nets [dict create]
    foreach inst $clock_rebuild_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    foreach name [dict keys $nets] {
        set_load 0 [get_nets [string map {\\[ [ \\] ]} $name]]
    }
}

# Delay cells by the delay that each adds ahead of a sg13g2_buf_16 input at the slow corner
# (flow/balance.tcl's figures from route_16's tree), largest first
set clock_rebuild_ladder {
    sg13g2_dlygate4sd3_1 0.70
    sg13g2_dlygate4sd2_1 0.50
    sg13g2_dlygate4sd1_1 0.32
    sg13g2_buf_2 0.15
}

# The old tree below a gate: buffers, delay cells and inverters, and the register clock pins
proc clock_rebuild_old_tree {gate_name out_net} {
    set cells {}
    set sinks {}
    set pending [list $out_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            # The tree builder's dummy loads (clkload*) are inverters with no output net; they
            # go with the old tree. An inverter that drives a net would invert the clock.
            if {[regexp {^sg13g2_inv} $master]} {
                if {[clock_rebuild_output $inst] ne ""} {
                    error "Clock rebuild: $gate_name has an inverter ([$inst getName]) in its tree"
                }
                lappend cells $inst
                continue
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend cells $inst
                lappend pending [clock_rebuild_output $inst]
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $cells $sinks
}

# Gates whose registers all stand further than a distance from them
proc clock_rebuild_far_gates {distance_um} {
    set block [ord::get_db_block]
    set limit [expr {$distance_um * [$block getDbUnitsPerMicron]}]
    set gates {}
    foreach gate [$block getInsts] {
        if {![regexp {^sg13g2_s?lgcp} [[$gate getMaster] getName]]} {
            continue
        }
        set out_net [clock_rebuild_output $gate]
        if {$out_net eq "" || [catch {clock_rebuild_old_tree [$gate getName] $out_net} tree]} {
            continue
        }
        set sinks [lindex $tree 1]
        if {![llength $sinks]} {
            continue
        }
        lassign [$gate getLocation] gate_x gate_y
        set nearest [tcl::mathfunc::min {*}[lmap iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            expr {abs($x - $gate_x) + abs($y - $gate_y)}
        }]]
        if {$nearest > $limit} {
            lappend gates [string map {\\[ [ \\] ]} [$gate getName]]
        }
    }
    return $gates
}

# Median arrival of the registers of a clock at the slow scene
proc clock_rebuild_median {clock} {
    sta::find_timing
    set values {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set value [clock_rebuild_arrival $pin slow $clock]
        if {$value ne ""} {
            lappend values $value
        }
    }
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

proc clock_rebuild_tree {gate_name clock centre} {
    global clock_rebuild_link_um clock_rebuild_repeater_um clock_rebuild_fanout \
        clock_rebuild_window clock_rebuild_ladder clock_rebuild_cells clock_rebuild_band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # The database keeps the brackets of a name escaped.
    set gate [$block findInst [string map {[ \\[ ] \\]} $gate_name]]
    if {$gate eq "NULL"} {
        error "Clock rebuild: no gate $gate_name"
    }
    set out_net [clock_rebuild_output $gate]
    lassign [clock_rebuild_old_tree $gate_name $out_net] cells sinks
    lassign [clock_rebuild_mean $sinks $clock] old_mean low high
    set target [expr {min(max($old_mean, $centre - $clock_rebuild_band), $centre + $clock_rebuild_band)}]
    set old_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set old_area [expr {$old_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }

    # Take the old tree out. The gate's output net goes too, since its extracted wire led to the
    # old root.
    foreach iterm $sinks {
        $iterm disconnect
    }
    set gate_output ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $out_net} {
            set gate_output $iterm
        }
    }
    $gate_output disconnect
    odb::dbNet_destroy $out_net
    global clock_rebuild_count
    set out_net [odb::dbNet_create $block clock_rebuild_gate_net_$clock_rebuild_count]
    $out_net setSigType CLOCK
    $gate_output connect $out_net
    foreach inst $cells {
        set net [clock_rebuild_output $inst]
        odb::dbInst_destroy $inst
        if {$net ne ""} {
            odb::dbNet_destroy $net
        }
    }

    # Islands and leaves
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set islands [clock_rebuild_islands $points [expr {$clock_rebuild_link_um * $dbu}]]
    lassign [$gate getLocation] gate_x gate_y
    set islands [lsort -command [list apply {{gate_x gate_y a b} {
        lassign [clock_rebuild_centre $a] ax ay
        lassign [clock_rebuild_centre $b] bx by
        expr {(abs($ax - $gate_x) + abs($ay - $gate_y)) - (abs($bx - $gate_x) + abs($by - $gate_y)) > 0 ? 1 : -1}
    }} $gate_x $gate_y] $islands]

    set first [llength $clock_rebuild_cells]
    set root_net [clock_rebuild_buffer sg13g2_buf_16 $gate_x $gate_y $out_net]
    set root [lindex $clock_rebuild_cells end]
    set tops {}
    set island_sinks {}
    set index 0
    foreach island $islands {
        lassign [clock_rebuild_centre $island] centre_x centre_y
        set in_net $root_net
        if {$index > 0} {
            # A chain along the L-shaped path from the root that crosses fewer macros
            if {[clock_rebuild_crossings $gate_x $gate_y $centre_x $gate_y] +
                [clock_rebuild_crossings $centre_x $gate_y $centre_x $centre_y] <=
                [clock_rebuild_crossings $gate_x $gate_y $gate_x $centre_y] +
                [clock_rebuild_crossings $gate_x $centre_y $centre_x $centre_y]} {
                set corner [list $centre_x $gate_y]
            } else {
                set corner [list $gate_x $centre_y]
            }
            lassign $corner corner_x corner_y
            set length [expr {abs($corner_x - $gate_x) + abs($corner_y - $gate_y) +
                abs($centre_x - $corner_x) + abs($centre_y - $corner_y)}]
            set steps [expr {int(ceil($length / double($clock_rebuild_repeater_um * $dbu)))}]
            set first_leg [expr {abs($corner_x - $gate_x) + abs($corner_y - $gate_y)}]
            for {set step 1} {$step < $steps} {incr step} {
                set along [expr {$length * $step / double($steps)}]
                if {$along <= $first_leg} {
                    set fraction [expr {$first_leg > 0 ? $along / $first_leg : 0}]
                    set x [expr {$gate_x + ($corner_x - $gate_x) * $fraction}]
                    set y [expr {$gate_y + ($corner_y - $gate_y) * $fraction}]
                } else {
                    set second [expr {$length - $first_leg}]
                    set fraction [expr {($along - $first_leg) / $second}]
                    set x [expr {$corner_x + ($centre_x - $corner_x) * $fraction}]
                    set y [expr {$corner_y + ($centre_y - $corner_y) * $fraction}]
                }
                set in_net [clock_rebuild_buffer sg13g2_buf_16 $x $y $in_net]
            }
        }
        set leaves [clock_rebuild_bisect $island $clock_rebuild_fanout]
        set top_net [clock_rebuild_buffer sg13g2_buf_16 $centre_x $centre_y $in_net]
        lappend tops [lindex $clock_rebuild_cells end]
        set leaf_points {}
        foreach leaf $leaves {
            lappend leaf_points [list $leaf {*}[clock_rebuild_centre $leaf]]
        }
        set groups [expr {[llength $leaves] > $clock_rebuild_fanout ?
            [clock_rebuild_bisect $leaf_points $clock_rebuild_fanout] : [list $leaf_points]}]
        foreach group $groups {
            set group_net $top_net
            if {[llength $groups] > 1} {
                set group_net [clock_rebuild_buffer sg13g2_buf_16 {*}[clock_rebuild_centre $group] $top_net]
            }
            foreach leaf_point $group {
                lassign $leaf_point leaf x y
                set leaf_net [clock_rebuild_buffer sg13g2_buf_8 $x $y $group_net]
                foreach point $leaf {
                    [lindex $point 0] connect $leaf_net
                }
            }
        }
        lappend island_sinks [lmap point $island {lindex $point 0}]
        incr index
    }
    global_connect
    clock_rebuild_loads $out_net

    # Islands to one arrival, then the tree to its old mean
    set inserted 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set means [lmap group $island_sinks {lindex [clock_rebuild_mean $group $clock] 0}]
        set latest [tcl::mathfunc::max {*}$means]
        set changed 0
        foreach top $tops mean $means {
            set need [expr {$latest - $mean}]
            foreach {master delay} $clock_rebuild_ladder {
                if {$need > $clock_rebuild_window && $delay <= $need + $clock_rebuild_window} {
                    clock_rebuild_delay $top $master
                    incr inserted
                    incr changed
                    break
                }
            }
        }
        if {!$changed} {
            break
        }
        clock_rebuild_loads $out_net
    }
    # The last step to the aim rounds to the nearer side: the ladder's smallest step is 0.15 ns,
    # and on route_29 the trees otherwise stopped about 0.1 ns short of their aims.
    for {set pass 0} {$pass < 6} {incr pass} {
        set mean [lindex [clock_rebuild_mean $sinks $clock] 0]
        set need [expr {$target - $mean}]
        set chosen ""
        foreach {master delay} $clock_rebuild_ladder {
            if {$need > $clock_rebuild_window && ($delay <= $need + $clock_rebuild_window || $delay < 2 * $need)} {
                set chosen $master
            }
            if {$chosen ne "" && $delay <= $need + $clock_rebuild_window} {
                break
            }
        }
        if {$chosen eq ""} {
            break
        }
        clock_rebuild_delay $root $chosen
        incr inserted
        clock_rebuild_loads $out_net
    }

    set new_area 0.0
    foreach inst [lrange $clock_rebuild_cells $first end] {
        set master [$inst getMaster]
        set new_area [expr {$new_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    lassign [clock_rebuild_mean $sinks $clock] mean new_low new_high
    puts [format "Clock rebuild: %s, %d registers in %d islands; old tree %d cells (%.0f um2), %.3f to %.3f ns, mean %.3f ns; aim %.3f ns (clock median %.3f ns); new tree %d cells (%.0f um2, %d delay cells), %.3f to %.3f ns, mean %.3f ns at the slow scene with lumped wire loads" \
        $gate_name [llength $sinks] [llength $islands] [llength $cells] $old_area $low $high $old_mean $target $centre \
        [expr {[llength $clock_rebuild_cells] - $first}] $new_area $inserted $new_low $new_high $mean]
}

set clock_rebuild_count 0
set clock_rebuild_cells {}

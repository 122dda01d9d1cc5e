# Clock group balance

# The tree builder leaves the register groups behind the clock gates up to 0.7 ns apart, while
# each group spreads by 0.2 ns at most. Each pass moves every group one step toward a fixed
# target, the median register's group mean, and the tree is timed again before the next pass.
# Gates and ungated leaf nets come first, then every leaf net. The SRAM clocks are left alone,
# because a delay cell ahead of one cost 0.07 ns of hold at the history SRAM inputs.
proc balance_clock_groups {clock scene window passes limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set start [clock seconds]

    # Delay cells by the load they drive
    # Slow-corner delays from route_16's tree, rounded up, so that a cell lands at most the window
    # past the target. The two larger delay cells were seldom used there and their figures are
    # estimates. A clock buffer's input (sg13g2_buf_16) loads a cell far more than a gate's CLK.
    set ladders {
        pin {
            sg13g2_dlygate4sd3_1 0.62
            sg13g2_dlygate4sd2_1 0.42
            sg13g2_dlygate4sd1_1 0.22
            sg13g2_buf_1 0.12
        }
        buffer {
            sg13g2_dlygate4sd3_1 0.70
            sg13g2_dlygate4sd2_1 0.50
            sg13g2_dlygate4sd1_1 0.32
            sg13g2_buf_2 0.15
        }
    }

    # Arrival of a pin at one corner, midway between early and late
    # With two corners defined, the pin properties mix the fast early and the slow late arrival,
    # so the paths of the named scene are read directly.
    set arrival {{pin scene clock} {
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
    }}
    set sta_pin {{iterm} {
        sta::find_pin [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }}
    set net_driver {{net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }}
    set net_loads {{net} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        return $loads
    }}

    set inserted 0
    set moved 0
    set removed 0
    set target ""
    set phase gate
    set measured [dict create]
    set pending [dict create]
    for {set pass 0} {$pass <= $passes} {incr pass} {

        # Register groups
        # The path iterator reads only arrivals already found, so the timing is brought up to date
        # first. A group is the registers behind one clock gate, or, for ungated registers and in
        # the leaf phase, the registers on one leaf net.
        sta::find_timing
        set above [dict create]
        set groups [dict create]
        foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                continue
            }
            set value [apply $arrival $pin $scene $clock]
            if {$value eq ""} {
                continue
            }
            set leaf [[sta::sta_to_db_pin $pin] getNet]
            set leaf_name [$leaf getName]
            if {![dict exists $above $leaf_name]} {
                set key [list leaf $leaf_name]
                set net $leaf
                while {[set driver [apply $net_driver $net]] ne ""} {
                    set master [[[$driver getInst] getMaster] getName]
                    if {[regexp {^sg13g2_s?lgcp} $master]} {
                        if {$phase eq "gate"} {
                            set key [list gate [[$driver getInst] getName]]
                        }
                        break
                    }
                    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                        break
                    }
                    set net [[[$driver getInst] findITerm A] getNet]
                }
                dict set above $leaf_name $key
            }
            dict lappend groups [dict get $above $leaf_name] [list $pin $value $leaf]
        }
        if {![dict size $groups]} {
            error "Clock balance: no register of $clock has an arrival in scene $scene"
        }
        set means {}
        set all {}
        dict for {key members} $groups {
            set values [lmap member $members {lindex $member 1}]
            lappend all {*}$values
            lappend means [list $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
        }

        # Delay achieved by last pass's cells
        foreach group $means {
            lassign $group key mean
            if {[dict exists $pending $key]} {
                lassign [dict get $pending $key] cell before
                dict lappend measured $cell [expr {$mean - $before}]
            }
        }
        set pending [dict create]

        # Target: the median register's group mean, fixed at the first pass
        if {$target eq ""} {
            set count 0
            foreach group [lsort -real -index 1 $means] {
                incr count [lindex $group 2]
                if {$count >= [llength $all] / 2} {
                    set target [lindex $group 1]
                    break
                }
            }
        }
        puts [format "Clock balance %s %s pass %d: %d groups, registers %.3f to %.3f ns, mean %.3f ns, target %.3f ns" \
            $clock $phase $pass [llength $means] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
            [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $target]
        if {$pass == $passes} {
            break
        }

        set changed 0
        # Delay cells first, then gate moves
        # Once estimate_parasitics has run, the estimator follows database edits, so a clock pin
        # moved by odb leaves its nets pending, and the next insert_buffer stops with EST-0104
        # (inconsistent parasitics state), as it did in route_19. With every insert ahead of the
        # moves, the estimate at the end of the pass takes up the moved nets.
        foreach step {delay move} {
            foreach group $means {
                lassign $group key mean count
                lassign $key kind name
                set members [dict get $groups $key]
                set need [expr {$target - $mean}]

                # Early group: one delay cell ahead of its gate or leaf buffer
                # A leaf net that also feeds other clock cells first gets a buffer of its own for
                # its registers.
                if {$step eq "delay" && $need > $window} {
                    set load ""
                    if {$kind eq "gate"} {
                        set load [[$block findInst $name] findITerm CLK]
                    } else {
                        set leaf [lindex $members 0 2]
                        set driver [apply $net_driver $leaf]
                        if {$driver ne "" && [llength [apply $net_loads $leaf]] == $count
                            && [regexp {^sg13g2_(buf|dlygate|s?lgcp)} [[[$driver getInst] getMaster] getName]]} {
                            set driver [$driver getInst]
                            set load [$driver findITerm [expr {[$driver findITerm A] eq "NULL" ? "CLK" : "A"}]]
                        }
                    }
                    if {$load ne ""} {
                        set class [expr {[regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]] ? "buffer" : "pin"}]
                        set cell ""
                        foreach {master delay} [dict get $ladders $class] {
                            if {$delay <= $need + $window} {
                                set cell $master
                                break
                            }
                        }
                        if {$cell eq ""} {
                            continue
                        }
                        set loads [list [apply $sta_pin $load]]
                        lassign [$load getAvgXY] found x y
                        dict set pending $key [list "$cell $class" $mean]
                    } else {
                        if {$need + $window < [dict get $ladders buffer sg13g2_buf_2]} {
                            continue
                        }
                        set loads [lmap member $members {lindex $member 0}]
                        set cell [expr {$count > 3 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
                        set x 0.0
                        set y 0.0
                        foreach pin $loads {
                            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
                            set x [expr {$x + $pin_x / $count}]
                            set y [expr {$y + $pin_y / $count}]
                        }
                    }
                    insert_buffer -buffer_cell $cell -load_pins $loads \
                        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
                    incr inserted
                    incr changed
                    continue
                }

                # Late gate: its clock pin moves up the buffer chain that drives it, to the lowest
                # net with room. A move may land early by no more than the group was late, and the
                # delay cells take it back to the target in the next passes. An earlier clock takes
                # the same time from the gate's enable, so a gate moves only as far as the setup
                # slack at its enable pins allows before repair.
                if {$step eq "move" && $need < -$window && $kind eq "gate"} {
                    set gate [$block findInst $name]
                    set clock_pin [$gate findITerm CLK]
                    set gate_arrival [apply $arrival [apply $sta_pin $clock_pin] $scene $clock]
                    set enable_slack 1e9
                    foreach enable {GATE SCE} {
                        set slack [get_property [apply $sta_pin [$gate findITerm $enable]] slack_max]
                        if {[string is double -strict $slack] && $slack < $enable_slack} {
                            set enable_slack $slack
                        }
                    }
                    set old_net [$clock_pin getNet]
                    set sole [expr {[llength [apply $net_loads $old_net]] == 1}]
                    set net $old_net
                    set destination ""
                    while {[set driver [apply $net_driver $net]] ne ""} {
                        set driver [$driver getInst]
                        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
                            break
                        }
                        set input [$driver findITerm A]
                        set gain [expr {$gate_arrival - [apply $arrival [apply $sta_pin $input] $scene $clock]}]
                        if {$gain > 2.0 * ($mean - $target) || $gain > $enable_slack} {
                            break
                        }
                        # A buffer that drives the gate alone is removed below, so its input net
                        # keeps its fanout.
                        set net [$input getNet]
                        if {[llength [apply $net_loads $net]] < $limit || $sole} {
                            set destination $net
                            break
                        }
                        set sole 0
                    }
                    if {$destination eq ""} {
                        continue
                    }
                    $clock_pin disconnect
                    $clock_pin connect $destination

                    # Buffers left without a load are taken out
                    set net $old_net
                    while {![llength [apply $net_loads $net]] && [set driver [apply $net_driver $net]] ne ""} {
                        set driver [$driver getInst]
                        set up [[$driver findITerm A] getNet]
                        odb::dbInst_destroy $driver
                        odb::dbNet_destroy $net
                        incr removed
                        set net $up
                    }
                    incr moved
                    incr changed
                }
            }
        }
        if {!$changed} {
            if {$phase eq "leaf"} {
                break
            }
            set phase leaf
            continue
        }
        estimate_parasitics -placement
    }

    dict for {cell delays} $measured {
        puts [format "Clock balance %s: %s %d times, %.3f to %.3f ns" $clock $cell [llength $delays] \
            [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
    }
    puts [format "Clock balance %s: %d cells inserted, %d gates moved up, %d buffers removed, %d s" \
        $clock $inserted $moved $removed [expr {[clock seconds] - $start}]]
}

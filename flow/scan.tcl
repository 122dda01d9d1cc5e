# Scan chains
# Chains 0 to 6 run on clk and chain 7 on apb_pclk, from scan_in[N] to scan_out[N]. They are
# stitched by location after global placement, spare flops included.

set block [ord::get_db_block]

# The output pin that drives a net, or NULL for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walk back through buffers and inverters
proc source_driver {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
    }
    return [list $driver $net]
}

# The clock port that reaches a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [source_driver $net] driver net
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        set gate [[$driver getInst] findITerm CLK]
        if {$gate eq "NULL"} {
            return ""
        }
        set net [$gate getNet]
    }
    return ""
}

# The buffer at a port, added at the pin where the port has none
proc port_buffer {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set iterms [$net getITerms]
    if {$input && [llength $iterms] == 1} {
        set buffer [[lindex $iterms 0] getInst]
    } elseif {!$input && [net_driver $net] ne "NULL"} {
        set buffer [[net_driver $net] getInst]
    } else {
        set buffer ""
    }
    if {$buffer ne "" && [regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
        return $buffer
    }

    # No brackets in the new names: SPEF escapes them, and the name is then not found again
    # when the parasitics are read back (scan_port_buffer_scan_in_4, not ..._scan_in[4]).
    set suffix [string map {[ _ ] ""} $port_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_port_buffer_$suffix"]
    set inner [odb::dbNet_create $block "scan_port_net_$suffix"]
    if {$input} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Scan flops by clock port
set flops {clk {} apb_pclk {}}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "Scan flop [$inst getName] is clocked from '$root', which no chain serves."
    }
    dict lappend flops $root $inst
}

# Synchronizer first stages, each glued to the stage that it feeds
# A first stage takes its D from a flop of the other clock or from a constant (a reset
# synchronizer). No chain may end on one, so each is followed by its own second stage. A flop
# with a constant D that feeds no flop is a set-and-clear register, not a synchronizer.
set next_stage [dict create]
dict for {clock members} $flops {
    foreach inst $members {
        set output [[$inst findITerm Q] getNet]
        lassign [source_driver [[$inst findITerm D] getNet]] driver
        if {$output eq "NULL" || $driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        set source_clock [expr {[$source findITerm CLK] ne "NULL" ? [clock_root [$source findITerm CLK]] : ""}]
        set constant [regexp {^sg13g2_tie} [[$source getMaster] getName]]
        if {!$constant && ($source_clock eq "" || $source_clock eq $clock)} {
            continue
        }
        set second ""
        foreach load [$output getITerms] {
            if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                set second [$load getInst]
            }
        }
        if {$second eq "" && $constant} {
            continue
        }
        if {$second eq ""} {
            error "Synchronizer stage [$inst getName] feeds no second stage."
        }
        dict set next_stage [$inst getName] $second
    }
}
dict for {clock members} $flops {
    foreach inst $members {
        if {[regexp {sync_meta|release_meta} [$inst getName]] && ![dict exists $next_stage [$inst getName]]} {
            error "Synchronizer stage [$inst getName] was not recognised by its connections."
        }
    }
}
puts "Scan: [dict size $next_stage] synchronizer first stages kept off the chain ends"

# Pin channels between facing macros, with their mouths on the centre-column side
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_boxes {}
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
            set mouth_x [expr {[$low xMin] < $middle ? [$low xMax] : [$low xMin]}]
            lappend channel_boxes [list [$low xMin] [$low yMax] [$low xMax] [$high yMin] $mouth_x]
        }
    }
}

# Chain order
# No vertical layer crosses a macro, so a chain must never step from one channel to another
# over it. The open core is walked in bands from north to south, east and west in turn. The
# flops of each channel form one stretch, out from the mouth along its lower half and back
# along its upper half, spliced in after the open flop nearest the mouth. The walk is then cut
# into chains of equal length.
set chains {}
foreach {clock count first_chain} {clk 7 0 apb_pclk 1 7} {
    set seconds [dict values $next_stage]
    set open_units {}
    set channel_units [dict create]
    foreach inst [dict get $flops $clock] {
        if {$inst in $seconds} {
            continue
        }
        lassign [$inst getLocation] x y
        set unit [list $inst]
        if {[dict exists $next_stage [$inst getName]]} {
            lappend unit [dict get $next_stage [$inst getName]]
        }
        set home -1
        foreach box $channel_boxes {
            lassign $box left bottom right top
            if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                set home [lsearch -exact $channel_boxes $box]
            }
        }
        if {$home < 0} {
            lappend open_units [list $x $y $unit]
        } else {
            dict lappend channel_units $home [list $x $y $unit]
        }
    }

    # Chain ends beside the scan ports
    # Each chain starts on the flop nearest its scan input and ends on the one nearest its scan
    # output, so that the port paths stay short and see the clock that the port budgets assume.
    # In route_5 a chain began in the merge unit, 1.5 mm from its pin, and held the worst hold
    # miss of the sign-off run. Single flops only, and no synchronizer stage but the last, whose
    # output may feed only the next stage: route_18 ended chains 0 and 4 on middle stages.
    set ends [dict create]
    for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
        set picked {}
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set best -1
            set nearest -1
            set position 0
            foreach entry $open_units {
                lassign $entry x y unit
                set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
                if {[llength $unit] == 1 && ![regexp {sync_meta|sync_middle|release_meta|release_middle} \
                        [[lindex $unit 0] getName]] && ($best < 0 || $distance < $best)} {
                    set best $distance
                    set nearest $position
                }
                incr position
            }
            if {$nearest < 0} {
                error "Scan: no flop left to end chain $chain at $port."
            }
            lappend picked [lindex $open_units $nearest 2]
            set open_units [lreplace $open_units $nearest $nearest]
        }
        dict set ends $chain $picked
    }

    set bands [expr {4 * $count}]
    set open_units [lsort -integer -decreasing -index 1 $open_units]
    set per_band [expr {int(ceil([llength $open_units] / double($bands)))}]
    set walk {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $open_units [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
        if {$band % 2} {
            lappend walk {*}[lsort -integer -decreasing -index 0 $members]
        } else {
            lappend walk {*}[lsort -integer -index 0 $members]
        }
    }

    dict for {home units} $channel_units {
        lassign [lindex $channel_boxes $home] left bottom right top mouth_x
        set middle_y [expr {($bottom + $top) / 2}]
        set outward {}
        set inward {}
        foreach unit $units {
            lassign $unit x y
            set reach [expr {abs($x - $mouth_x)}]
            if {$y < $middle_y} {
                lappend outward [list $reach $unit]
            } else {
                lappend inward [list $reach $unit]
            }
        }
        set stretch {}
        foreach entry [lsort -integer -index 0 $outward] {
            lappend stretch [lindex $entry 1]
        }
        foreach entry [lsort -integer -decreasing -index 0 $inward] {
            lappend stretch [lindex $entry 1]
        }
        set nearest 0
        set best -1
        set position 0
        foreach unit $walk {
            lassign $unit x y
            set distance [expr {abs($x - $mouth_x) + abs($y - $middle_y)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set nearest $position
            }
            incr position
        }
        set walk [linsert $walk [expr {$nearest + 1}] {*}$stretch]
        puts [format "Scan: channel at (%.0f, %.0f) um with %d flops joins the %s walk" \
            [expr {$mouth_x / double($dbu)}] [expr {$middle_y / double($dbu)}] [llength $stretch] $clock]
    }

    # Each stretch of the walk runs from the end nearer its chain's first flop.
    set per_chain [expr {int(ceil([llength $walk] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [dict get $ends [expr {$first_chain + $chain}]] head tail
        set stretch [lrange $walk [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        lassign [[lindex $head 0] getLocation] head_x head_y
        lassign [lindex $stretch 0] first_x first_y
        lassign [lindex $stretch end] last_x last_y
        if {abs($last_x - $head_x) + abs($last_y - $head_y) < abs($first_x - $head_x) + abs($first_y - $head_y)} {
            set stretch [lreverse $stretch]
        }
        set members $head
        foreach unit $stretch {
            lappend members {*}[lindex $unit 2]
        }
        lappend members {*}$tail
        dict set chains [expr {$first_chain + $chain}] $members
    }
}

# Scan enable
set scan_enable [[[port_buffer scan_en] findITerm X] getNet]
dict for {clock members} $flops {
    foreach inst $members {
        set pin [$inst findITerm SCE]
        $pin disconnect
        $pin connect $scan_enable
    }
}

# scan_mode is held by case analysis in the flow, so the port buffering skipped it.
port_buffer scan_mode

# Stitch
# The RTL ties scan_out low: the tie cell is removed and the chain's last Q takes its place.
dict for {chain members} $chains {
    set previous [[[port_buffer "scan_in\[$chain\]"] findITerm X] getNet]
    foreach inst $members {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_net_[$inst getName]"]
        }
        set previous [$output getNet]
    }
    set out_pin [[port_buffer "scan_out\[$chain\]"] findITerm A]
    set tie_net [$out_pin getNet]
    $out_pin disconnect
    $out_pin connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts [format "Scan chain %d: %d flops, last %s" $chain [llength $members] [[lindex $members end] getName]]
}

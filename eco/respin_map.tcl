# Respin changes A and B as connections of hook and spare cells
# Sourced by eco/respin.tcl on the loaded base. Alone it reads RESPIN_DB, maps, and writes
# RESPIN_OUT (.odb) and its netlist beside it when RESPIN_OUT is set:
#   env RESPIN_DB=base.odb RESPIN_OUT=trial.odb openroad -exit -no_init eco/respin_map.tcl

if {[[ord::get_db] getChip] eq "NULL"} {
    read_db $::env(RESPIN_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit's Liberty gives every output a fanout limit of 8. A wire longer than 400 um gets a spare
# buffer, because the spare gates and flops are the smallest drives of the kit.
set ::max_fanout 8
set ::reach [expr {400 * $dbu}]

set ::failures 0
set ::touched [dict create]
set ::connections {}
set ::used [dict create A {} B {}]
set ::change A
set ::repeaters 0

proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

proc um {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc place_of {inst} {
    lassign [center $inst] x y
    return "([um $x], [um $y])"
}

# Instances and registers by their names without the database's escapes
set ::instances [dict create]
set ::registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    dict set ::instances $name $inst
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        dict set ::registers [lindex [split $name "\$"] 0] $inst
    }
}

proc instance {name pattern} {
    if {![dict exists $::instances $name]} {
        fail "no instance $name"
        return NULL
    }
    set inst [dict get $::instances $name]
    if {![string match $pattern [[$inst getMaster] getName]]} {
        fail "$name is a [[$inst getMaster] getName], expected $pattern"
    }
    return $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        fail "no register $name"
        return NULL
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    if {$inst eq "NULL"} {
        return NULL
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

# Net helpers
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The root of a buffer tree and every net below it carry the same signal.
proc tree_root {net} {
    while {[set source [driver $net]] ne "NULL" && [buffer [$source getInst]]} {
        set net [[[$source getInst] findITerm A] getNet]
    }
    return $net
}

proc tree_nets {net} {
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc net_distance {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set d [distance [center [$iterm getInst]] $point]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

# The net of a signal's buffer tree nearest to a point with room for one more load
proc tap {net point {room 1}} {
    if {$net eq "NULL"} {
        return NULL
    }
    set best NULL
    set best_distance 0
    foreach candidate [tree_nets $net] {
        if {[fanout $candidate] + $room > $::max_fanout} {
            continue
        }
        set d [net_distance $candidate $point]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        fail "no net of the tree of [$net getName] has room for $room more loads"
    }
    return $best
}

# Spares
proc tie_cell {net} {
    set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
    return [expr {$source ne "NULL" && [regexp {^sg13g2_tie} [[[$source getInst] getMaster] getName]]}]
}

proc flop {inst} {
    return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

# A spare is free while every data input sits on a tie net and its output drives nothing but, for
# a flop, the next scan input.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {[flop $inst] && $pin in {CLK SCD SCE}} {
                continue
            }
            if {![tie_cell $net]} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && !([flop [$load getInst]] && [[$load getMTerm] getName] eq "SCD")} {
                    return 0
                }
            }
            if {[llength [$net getBTerms]]} {
                return 0
            }
        }
    }
    return 1
}

# The clock port behind a clock pin through the tree's buffers and inverters
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    return ""
}

set ::spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![regexp {^sg13g2_tie} [[$inst getMaster] getName]] &&
        [spare_free $inst]} {
        lappend ::spares $inst
    }
}
puts "Respin: [llength $::spares] free spare cells"

# The free spare of a master nearest to a point; a flop also needs an ungated clock leaf.
proc take {master point {clock ""}} {
    set best NULL
    set best_distance 0
    foreach inst $::spares {
        if {[[$inst getMaster] getName] ne $master || ($clock ne "" && [clock_source $inst] ne $clock)} {
            continue
        }
        set d [distance [center $inst] $point]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        fail "change $::change: no free spare $master[expr {$clock eq "" ? "" : " on $clock"}]"
        return NULL
    }
    set index [lsearch -exact $::spares $best]
    set ::spares [lreplace $::spares $index $index]
    dict lappend ::used $::change $best
    return $best
}

# Spare tie-low net near a point with room for more loads
proc tie_low {point room} {
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_tielo"} {
            continue
        }
        set net [[$inst findITerm L_LO] getNet]
        if {$net eq "NULL" || [fanout $net] + $room > $::max_fanout} {
            continue
        }
        set d [distance [center $inst] $point]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        fail "no spare tie-low net with room for $room loads"
    }
    return $best
}

# Connections
# The database refuses to reconnect a do-not-touch cell, as every spare gate is, so the mark is
# lifted for the edit and put back.
proc attach {inst pin net} {
    if {$inst eq "NULL" || $net eq "NULL"} {
        return
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    dict set ::touched [$net getName] $net
    lappend ::connections [list $inst $pin $net]
}

proc output {inst pin name} {
    if {$inst eq "NULL"} {
        return NULL
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        attach $inst $pin $net
    }
    return $net
}

# A load joins a net through spare buffers where the net ends too far away. Each buffer is the free
# one within reach that brings the signal nearest to the load.
proc drive {net inst pin} {
    if {$inst eq "NULL" || $net eq "NULL"} {
        return
    }
    set target [center $inst]
    while {[set gap [net_distance $net $target]] > $::reach} {
        set from {}
        foreach iterm [$net getITerms] {
            set point [center [$iterm getInst]]
            if {$from eq "" || [distance $point $target] < [distance $from $target]} {
                set from $point
            }
        }
        set best NULL
        set best_gap $gap
        foreach spare $::spares {
            if {![string match sg13g2_buf_* [[$spare getMaster] getName]]} {
                continue
            }
            set point [center $spare]
            if {[distance $from $point] <= $::reach && [distance $point $target] < $best_gap - $::reach / 4} {
                set best $spare
                set best_gap [distance $point $target]
            }
        }
        if {$best eq "NULL"} {
            fail "no spare buffer within [um $::reach] um of [$net getName] toward [$inst getName]"
            return
        }
        set index [lsearch -exact $::spares $best]
        set ::spares [lreplace $::spares $index $index]
        dict lappend ::used $::change $best
        attach $best A $net
        puts "Respin $::change: [$best getName] at [place_of $best] repeats [$net getName] toward [$inst getName]/$pin"
        set net [output $best X "respin_repeater_[incr ::repeaters]"]
    }
    attach $inst $pin $net
}

# Change A: half threshold for a tap with a nonzero history
# Each data input of the average comparator's multiplexer k moves to the net that bit k + 1 of the
# same source has, which is the net on multiplexer k + 1. Bit 13 reads zero.
set ::change A
set select {}
for {set k 0} {$k < 14} {incr k} {
    lappend select [instance "u_merge/g_average_threshold\[$k\].u_select" sg13g2_mux2_*]
}
set inputs {}
foreach mux $select {
    lappend inputs [list [pin_net $mux A0] [pin_net $mux A1]]
}
if {!$::failures} {
    for {set k 0} {$k < 13} {incr k} {
        lassign [lindex $inputs [expr {$k + 1}]] low high
        attach [lindex $select $k] A0 $low
        attach [lindex $select $k] A1 $high
    }
    set top [lindex $select 13]
    set tie [tie_low [center $top] 2]
    attach $top A0 $tie
    attach $top A1 $tie
    puts "Respin A: 26 data inputs of u_merge/g_average_threshold\[0..12\].u_select moved one bit down"
    set tie_inst [[driver $tie] getInst]
    puts "Respin A: [$top getName] data inputs on [$tie getName] of [$tie_inst getName] at [place_of $tie_inst]"
}

# Change B: long-echo set in the merge unit
# index[60] to index[69] are the stage-6 index, the register that keep and stage_valid[6] qualify.
set ::change B
set index {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend index [register "u_merge/index\[[expr {60 + $bit}]\]"]
}
set valid [register "u_merge/stage_valid\[6\]"]
set keep [register u_merge/keep]
set second [register u_merge/second]
set merge_reset [register u_merge/kept_overflow_set]
set regs_reset [register "u_regs/status\[0\]"]
set status_write [instance u_regs/u_status_write sg13g2_and2_*]
set status_reserved [instance u_regs/u_status_reserved sg13g2_inv_*]
set held [register "u_regs/held_data\[3\]"]
if {$::failures} {
    error "Respin: hook or register missing, nothing mapped"
}
set anchor [centroid [concat $index [list $valid $keep]]]

# index > 945 is i9 i8 i7 (i6 + i5 i4 (i3 + i2 + i1)), and the set also needs stage_valid[6], keep
# and second.
set set_flop [take sg13g2_sdfrbpq_1 $anchor clk]
set low_zero [take sg13g2_nor4_1 $anchor]
set middle_nand [take sg13g2_nand2_1 $anchor]
set middle_over [take sg13g2_nor2_1 $anchor]
set lower_zero [take sg13g2_nor2_1 $anchor]
set top_nand [take sg13g2_nand4_1 $anchor]
set keep_nand [take sg13g2_nand2_1 $anchor]
set set_nor [take sg13g2_nor4_1 $anchor]
if {$::failures} {
    error "Respin: change B has no spare cells near the merge unit's stage 6"
}

foreach {gate pin bit} [list $low_zero A 3 $low_zero B 2 $low_zero C 1 $middle_nand A 5 $middle_nand B 4 \
                            $lower_zero A 6 $top_nand A 9 $top_nand B 8 $top_nand C 7] {
    drive [tap [pin_net [lindex $index $bit] Q] [center $gate]] $gate $pin
}
drive [tap [pin_net $valid Q] [center $top_nand]] $top_nand D
drive [tap [pin_net $keep Q] [center $keep_nand]] $keep_nand A
drive [tap [pin_net $second Q] [center $keep_nand]] $keep_nand B

drive [output $middle_nand Y respin_long_echo_middle_pair] $middle_over A
drive [output $low_zero Y respin_long_echo_low_zero] $middle_over B
drive [output $middle_over Y respin_long_echo_middle] $lower_zero B
drive [output $top_nand Y respin_long_echo_top_under] $set_nor A
drive [output $keep_nand Y respin_long_echo_qualifier_under] $set_nor B
drive [output $lower_zero Y respin_long_echo_lower_under] $set_nor C
# The set path is two gates from the stage-6 index to the set flop, and at the fast corner it
# missed hold by 0.0006 ns on eco_12 (respin_5, signoff_11). A spare buffer beside the flop, in
# front of its D input, adds the delay that it lacked.
set set_delay [take sg13g2_buf_2 [center $set_flop]]
if {$::failures} {
    error "Respin: change B has no spare buffer near its set flop"
}
drive [output $set_nor Y respin_long_echo_set_next] $set_delay A
drive [output $set_delay X respin_long_echo_set_delayed] $set_flop D
drive [tap [tree_root [pin_net $merge_reset RESET_B]] [center $set_flop]] $set_flop RESET_B
set long_echo_set [output $set_flop Q respin_long_echo_set]

# Change B: sticky LONG_ECHO flop beside the register block, on clk and the core reset
# next = set + LONG_ECHO (status_write held_data[3])', so a set wins over a clear.
set reserved_loads {}
foreach iterm [[pin_net $status_reserved Y] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend reserved_loads $iterm
    }
}
if {[llength $reserved_loads] != 1} {
    error "Respin: u_regs/status_reserved has [llength $reserved_loads] loads, expected one"
}
set read_term [lindex $reserved_loads 0]
set status_anchor [centroid [list $status_write $status_reserved [$read_term getInst]]]

set sticky_flop [take sg13g2_sdfrbpq_1 $status_anchor clk]
set clear_nand [take sg13g2_nand2_1 $status_anchor]
set hold_nand [take sg13g2_nand2_1 $status_anchor]
set set_inverter [take sg13g2_inv_1 $status_anchor]
set next_nand [take sg13g2_nand2_1 $status_anchor]
if {$::failures} {
    error "Respin: change B has no spare cells near the register block"
}

drive [tap [pin_net $status_write X] [center $clear_nand]] $clear_nand A
drive [tap [pin_net $held Q] [center $clear_nand]] $clear_nand B
set long_echo [output $sticky_flop Q respin_long_echo]
drive $long_echo $hold_nand A
drive [output $clear_nand Y respin_long_echo_kept] $hold_nand B
drive $long_echo_set $set_inverter A
drive [output $set_inverter Y respin_long_echo_set_low] $next_nand A
drive [output $hold_nand Y respin_long_echo_held_low] $next_nand B
drive [output $next_nand Y respin_long_echo_next] $sticky_flop D
drive [tap [tree_root [pin_net $regs_reset RESET_B]] [center $sticky_flop]] $sticky_flop RESET_B
drive $long_echo [$read_term getInst] [[$read_term getMTerm] getName]

# Spares used and gate count of each change
set limit 30
foreach change {A B} {
    set cells [dict get $::used $change]
    set flops 0
    foreach inst $cells {
        incr flops [flop $inst]
        puts [format "Respin %s: %-34s %-16s %s" $change [$inst getName] [[$inst getMaster] getName] [place_of $inst]]
    }
    set gates [expr {[llength $cells] - $flops}]
    puts "Respin $change: $gates gates and $flops flops from spares"
    if {[llength $cells] > $limit} {
        fail "change $change uses [llength $cells] spare cells, more than $limit"
    }
}
puts "Respin: [llength $::connections] pins connected, [dict size $::touched] nets touched"

# Read-back of every connection by name
proc check_connections {} {
    set block [ord::get_db_block]
    set wrong 0
    foreach connection $::connection_names {
        lassign $connection inst_name pin net_name
        set inst [$block findInst $inst_name]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            fail "$inst_name/$pin is not on $net_name"
            incr wrong
        }
    }
    return $wrong
}
set ::connection_names {}
foreach connection $::connections {
    lassign $connection inst pin net
    set final [[$inst findITerm $pin] getNet]
    if {$final eq $net} {
        lappend ::connection_names [list [$inst getName] $pin [$net getName]]
    }
}
check_connections

if {$::failures} {
    error "Respin: $::failures failures"
}

if {[info exists ::env(RESPIN_OUT)] && ![info exists ::env(SCRIPTS_DIR)]} {
    write_db $::env(RESPIN_OUT)
    write_verilog [file rootname $::env(RESPIN_OUT)].v
}

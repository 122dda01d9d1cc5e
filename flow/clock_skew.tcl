# Register clock skew balanced on the routed database, and the SRAM clock lead. flow/eco.tcl
# sources this file and calls clock_skew_sram_lead in its first round; clock_skew_balance is a
# trial that the ECO calls only with flow/trials/eco_clock_skew.patch applied. Wired into the ECO's
# rounds on route_24 (runs record "Clock skew trial on the routed database"), the balance's first
# round seemed to read 2.595 to 3.580 ns after its route where it had predicted 3.306 to 3.752 ns.
# That reading was wrong, not the tree: the lumped loads below, once set back to 0, left the changed
# nets with no wire in the ECO's timer. The same round on eco_12, routed and read by
# scripts/clock_report.tcl in a session of its own, gave 3.288 to 3.867 ns against a prediction of
# 3.299 to 3.837 ns (runs record "Clock skew probe on eco_12"). With the trial patch, each round
# after the first reads its arrivals in a session of its own (clock_skew_fresh_read).
#
# The tree stage balances its register groups to 0.05 ns on placement estimates of the clock
# wires, and those estimates miss the routed arrivals register by register: on route_23, against
# the extracted database, the tree stage's estimate was off by -0.56 ns on average with a standard
# deviation of 0.09 ns, and by 0.37 ns or more from the 1st to the 99th percentile with any wire
# resistance and capacitance tried (signoff_10, clock estimate probe). The skew target of the plan
# (0.3 ns at the slow corner) is therefore met here, on arrivals read from the extraction.
#
# Each pass reads every register's clock arrival at one scene, and the tree above it: the clock
# buffers, delay cells, inverters and clock gates from its clock pin up to the port. A window of
# the target's width, less a margin for the wires that the pass changes, is set where registers
# above it (which need a tree step) count four times those below it (which need a delay cell).
# Then, top down:
# - the top cell of a subtree whose registers lie above the window moves its clock input up past
#   the buffer or delay cell that drives it, and that cell goes if it drove nothing else;
# - a subtree whose registers lie below the window gets a delay cell in front of its top cell, at
#   the highest cell whose registers all fit the window with that delay; a subtree too wide for
#   one delay is split among its children.
# The effects are predicted from the arrivals read before the first change; the ECO routes the
# changed nets, extracts them, and its next round reads the result.

# Arrival of a clock pin at one scene, midway between early and late. With two corners loaded,
# the pin properties mix the fast early and the slow late arrival, so the scene's paths are read.
proc clock_skew_arrival {pin scene clock} {
    # Arrivals read in a session of their own, where the caller has read them
    if {[dict size $::clock_skew_fresh]} {
        set name [get_full_name $pin]
        if {[dict exists $::clock_skew_fresh $name]} {
            return [dict get $::clock_skew_fresh $name]
        }
        return ""
    }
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

# Arrivals at the slow corner from a session of its own (flow/clock_arrivals.tcl), on the database
# as it stands and the slow extraction given. Once the ECO has given any net a lumped load, its own
# timer cannot read that net's extraction again (see the lumped loads below). Until
# clock_skew_fresh_clear, clock_skew_arrival answers from this reading.
set ::clock_skew_fresh [dict create]
proc clock_skew_fresh_read {spef} {
    set dir $::env(RESULTS_DIR)
    set db $dir/clock_arrivals.odb
    set out $dir/clock_arrivals.txt
    file delete -force $out
    write_db $db
    set started [clock seconds]
    set views [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    set code [catch {exec env ARRIVALS_DB=$db ARRIVALS_SDC=$dir/6_eco_in.sdc ARRIVALS_SPEF=$spef \
        ARRIVALS_VIEWS=$views ARRIVALS_OUT=$out \
        openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_HOOKS)/clock_arrivals.tcl \
        > $dir/clock_arrivals.log 2>@1} message]
    file delete -force $db
    if {$code || ![file isfile $out]} {
        error "Clock skew: the arrival reading failed ($message), see $dir/clock_arrivals.log"
    }
    set ::clock_skew_fresh [dict create]
    set file [open $out]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            close $file
            error "Clock skew: unparsed line in $out: $line"
        }
        dict set ::clock_skew_fresh [lindex $line 0] [lindex $line 1]
    }
    close $file
    puts "Clock skew: [dict size $::clock_skew_fresh] clock pin arrivals read from $spef in a session of their own, [expr {[clock seconds] - $started}] s"
}
proc clock_skew_fresh_clear {} {
    set ::clock_skew_fresh [dict create]
}

proc clock_skew_sta_pin {iterm} {
    sta::find_pin [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# The clock input of a clock cell: A of a buffer, delay cell or inverter, CLK of a gate
proc clock_skew_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        return [$inst findITerm A]
    }
    if {[regexp {^sg13g2_s?lgcp} $master]} {
        return [$inst findITerm CLK]
    }
    return ""
}

proc clock_skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_skew_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Registers and tree: fills ::clock_skew_registers (list of {iterm arrival chain}, chain being
# the names of the clock cells from the leaf up), ::clock_skew_below (cell name -> list of register indices)
# and ::clock_skew_children (cell name -> child cell names)
proc clock_skew_read {clock scene} {
    sta::find_timing
    set ::clock_skew_registers {}
    set ::clock_skew_below [dict create]
    set ::clock_skew_children [dict create]
    set chains [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set value [clock_skew_arrival $pin $scene $clock]
        if {$value eq ""} {
            continue
        }
        set net [$iterm getNet]
        set net_name [$net getName]
        if {![dict exists $chains $net_name]} {
            set chain {}
            while {[set driver [clock_skew_driver $net]] ne "" && [set input [clock_skew_input $driver]] ne ""} {
                lappend chain $driver
                set net [$input getNet]
                if {$net eq "NULL"} {
                    break
                }
            }
            dict set chains $net_name $chain
        }
        set chain [dict get $chains $net_name]
        set index [llength $::clock_skew_registers]
        lappend ::clock_skew_registers [list $iterm $value [lmap inst $chain {$inst getName}]]
        set child ""
        foreach inst $chain {
            set name [$inst getName]
            dict lappend ::clock_skew_below $name $index
            if {$child ne "" && ![dict exists $::clock_skew_children $name $child]} {
                dict set ::clock_skew_children $name $child 1
            }
            set child $name
        }
    }
    if {![llength $::clock_skew_registers]} {
        error "Clock skew: no register of $clock has an arrival in scene $scene"
    }
}

proc clock_skew_range {name} {
    set values [lmap index [dict get $::clock_skew_below $name] {lindex $::clock_skew_registers $index 1}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc clock_skew_spread {} {
    set values [lmap register $::clock_skew_registers {lindex $register 1}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Arrival at an instance pin by name
proc clock_skew_pin_arrival {inst pin_name scene clock} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        return ""
    }
    clock_skew_arrival [clock_skew_sta_pin $iterm] $scene $clock
}

# Lumped wire loads on changed clock nets
# A net whose pins change loses its extracted parasitics in the timer and is read as a net without
# wire until it is routed and extracted again: in a trial on route_23's database, a delay cell
# placed ahead of one clock gate took the parasitics off its driver's 650 um net, and the timer
# then read that driver's eight subtrees 0.34 ns early. Each changed clock net is therefore given
# a lumped load from its pins' bounding box (flow/clock_rebuild.tcl's capacitance per micron)
# until the ECO has routed and extracted it.
set ::clock_skew_lumped [dict create]
# A caller that reads no timing between a change and its route can go without the lumped loads:
# OpenSTA lets a net's set_load take the place of its parasitics, and there is no command that
# takes it back, so a net once lumped reads with no wire at all after set_load 0, even once it is
# extracted again (on a routed probe of this trial, the clk port net read 0.041 ns in place of
# 0.254 ns at the input of its second load).
if {![info exists ::clock_skew_lumps]} {
    set ::clock_skew_lumps 1
}
proc clock_skew_lump {net} {
    if {!$::clock_skew_lumps} {
        return
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set name [$net getName]
    set_load [expr {0.00024 * $length}] [get_nets [string map {\\[ [ \\] ]} $name]]
    dict set ::clock_skew_lumped $name 1
}

# The lumped loads off again, once the nets are routed and to be extracted
proc clock_skew_unload {} {
    set block [ord::get_db_block]
    foreach name [dict keys $::clock_skew_lumped] {
        if {[$block findNet $name] ne "NULL"} {
            set_load 0 [get_nets [string map {\\[ [ \\] ]} $name]]
        }
    }
    set ::clock_skew_lumped [dict create]
}

# Top cells of the tree: those whose driver is no cell of it
proc clock_skew_roots {} {
    set block [ord::get_db_block]
    set roots {}
    foreach name [dict keys $::clock_skew_below] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set parent [clock_skew_driver [[clock_skew_input $inst] getNet]]
        if {$parent eq "" || ![dict exists $::clock_skew_below [$parent getName]]} {
            lappend roots $name
        }
    }
    return $roots
}

proc clock_skew_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# One balance pass, planned on one reading of the timing. Every change of a clock net takes its
# extracted parasitics away (see the lumped loads above), so the timing after a change is not
# read again: the arrivals at the cells' inputs are read first, each change's effect on the
# registers below it is predicted from them and from the delay cells' figures, and the next
# round of the ECO reads the routed and extracted result. Returns the names of nets whose pins
# changed, for the ECO to route again.
proc clock_skew_balance {clock scene target margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {$target - $margin}]
    set changed_nets [dict create]
    set start [clock seconds]

    clock_skew_read $clock $scene
    set values [lsort -real [lmap register $::clock_skew_registers {lindex $register 1}]]
    set count [llength $values]
    lassign [clock_skew_spread] low high

    # Arrival at each tree cell's clock input, and the setup slack at each gate's enable, before
    # any change
    set input_arrival [dict create]
    set enable_slack [dict create]
    foreach name [dict keys $::clock_skew_below] {
        set inst [$block findInst $name]
        set input [clock_skew_input $inst]
        dict set input_arrival $name [clock_skew_arrival [clock_skew_sta_pin $input] $scene $clock]
        if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
            set slack 1e9
            foreach enable {GATE SCE} {
                set iterm [$inst findITerm $enable]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set value [get_property [clock_skew_sta_pin $iterm] slack_max]
                    if {[string is double -strict $value] && $value < $slack} {
                        set slack $value
                    }
                }
            }
            dict set enable_slack $name $slack
        }
    }
    # Predicted change of each register's arrival
    set shift [lrepeat $count 0.0]
    set range {{name} {
        upvar shift shift
        set lows {}
        foreach index [dict get $::clock_skew_below $name] {
            lappend lows [expr {[lindex $::clock_skew_registers $index 1] + [lindex $shift $index]}]
        }
        list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$lows]
    }}
    set move {{name amount} {
        upvar shift shift
        foreach index [dict get $::clock_skew_below $name] {
            lset shift $index [expr {[lindex $shift $index] + $amount}]
        }
    }}

    # Window: a register above it costs four below it, since a late one can only be brought
    # earlier by a step of the tree (a buffer level, 0.1 to 0.2 ns) and an early one gets a delay
    # cell of the size it needs. Candidate tops: the arrivals from the 80th percentile up.
    set best_top ""
    set best_cost ""
    for {set i [expr {int($count * 0.8)}]} {$i < $count} {incr i [expr {max(1, $count / 200)}]} {
        set candidate [lindex $values $i]
        set cost 0
        foreach value $values {
            if {$value > $candidate} {
                incr cost 4
            } elseif {$value < $candidate - $width} {
                incr cost
            }
        }
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best_top $candidate
        }
    }
    set top $best_top
    set bottom [expr {$top - $width}]
    set above 0
    set below 0
    foreach value $values {
        if {$value > $top} {incr above}
        if {$value < $bottom} {incr below}
    }
    puts [format "Clock skew %s: %d registers %.3f to %.3f ns (skew %.3f), median %.3f, 1st percentile %.3f, 99th %.3f; window %.3f to %.3f ns, %d above it, %d below it" \
        $clock $count $low $high [expr {$high - $low}] [lindex $values [expr {$count / 2}]] \
        [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count * 99 / 100}]] $bottom $top $above $below]

    # Late subtrees, top down: the top cell of a subtree whose registers lie above the window
    # moves its clock input up past the buffer or delay cell that drives it, to that cell's input
    # net, where that net keeps its fanout within eight or the cell drove this one alone (the
    # cell then goes), as long as the subtree stays above the window less what a delay cell can
    # bring back. A clock gate moves only within its enable's setup slack, since the enable
    # loses what the clock gains. A subtree that cannot move is split among its children.
    set moved 0
    set removed 0
    set pending [clock_skew_roots]
    while {[llength $pending]} {
        set pending [lassign $pending name]
        lassign [apply $range $name] sub_low sub_high
        if {$sub_high <= $top} {
            continue
        }
        set inst [$block findInst $name]
        set input [clock_skew_input $inst]
        set here [dict get $input_arrival $name]
        set gained 0.0
        set slack [expr {[dict exists $enable_slack $name] ? [dict get $enable_slack $name] : 1e9}]
        while {$sub_high - $gained > $top} {
            set net [$input getNet]
            set parent [clock_skew_driver $net]
            if {$parent eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$parent getMaster] getName]] ||
                ![dict exists $input_arrival [$parent getName]]} {
                break
            }
            set there [dict get $input_arrival [$parent getName]]
            if {$here eq "" || $there eq ""} {
                break
            }
            set gain [expr {$here - $there}]
            set up_net [[$parent findITerm A] getNet]
            # Not onto a port's net: the port's driving cell would then drive the moved subtree's
            # wire as well.
            if {[llength [$up_net getBTerms]]} {
                break
            }
            set alone [expr {[clock_skew_loads $net] == 1}]
            if {!($alone || [clock_skew_loads $up_net] < 8) || $gain < 0.03 ||
                $sub_low - $gained - $gain < $bottom - 0.2 || $gained + $gain + 0.05 > $slack} {
                break
            }
            $input disconnect
            $input connect $up_net
            dict set changed_nets [$up_net getName] 1
            if {$alone} {
                dict unset changed_nets [$net getName]
                odb::dbInst_destroy $parent
                odb::dbNet_destroy $net
                incr removed
            } else {
                dict set changed_nets [$net getName] 1
            }
            set gained [expr {$gained + $gain}]
            set here $there
            incr moved
        }
        if {$gained > 0} {
            apply $move $name [expr {-$gained}]
        } elseif {[dict exists $::clock_skew_children $name]} {
            lappend pending {*}[dict keys [dict get $::clock_skew_children $name]]
        }
    }

    # Early subtrees, top down: a delay cell in front of the highest cell whose registers all fit
    # the window after it. The delays are those measured ahead of a clock gate or register pin
    # and ahead of a buffer input on route_16's and route_23's trees.
    set ladders {
        pin {sg13g2_dlygate4sd3_1 0.45 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.11}
        buffer {sg13g2_dlygate4sd3_1 0.52 sg13g2_dlygate4sd2_1 0.37 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_1 0.13}
    }
    set inserted 0
    set pending [clock_skew_roots]
    while {[llength $pending]} {
        set pending [lassign $pending name]
        if {[$block findInst $name] eq "NULL"} {
            # Taken out above: its children hang on its driver now.
            if {[dict exists $::clock_skew_children $name]} {
                lappend pending {*}[dict keys [dict get $::clock_skew_children $name]]
            }
            continue
        }
        lassign [apply $range $name] sub_low sub_high
        if {$sub_low >= $bottom} {
            continue
        }
        set inst [$block findInst $name]
        set class [expr {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] ? "buffer" : "pin"}]
        set need_low [expr {$bottom - $sub_low}]
        set need_high [expr {$top - $sub_high}]
        set choice ""
        set delay 0.0
        if {$need_high >= $need_low - 0.02} {
            set middle [expr {($need_low + $need_high) / 2.0}]
            set best 1e9
            foreach {candidate estimate} [dict get $ladders $class] {
                if {$estimate >= $need_low - 0.02 && $estimate <= $need_high + 0.02 && abs($estimate - $middle) < $best} {
                    set best [expr {abs($estimate - $middle)}]
                    set choice $candidate
                    set delay $estimate
                }
            }
        }
        set children [expr {[dict exists $::clock_skew_children $name] ? [dict keys [dict get $::clock_skew_children $name]] : {}}]
        if {$choice eq "" && [llength $children]} {
            lappend pending {*}$children
            continue
        }
        if {$choice eq ""} {
            # A leaf wider than the window: the delay that brings its earliest register nearest
            # the window while its latest stays within the full target
            foreach {candidate estimate} [dict get $ladders $class] {
                if {$estimate <= $need_high + $margin && $estimate >= $need_low - 0.05} {
                    set choice $candidate
                    set delay $estimate
                    break
                }
            }
            if {$choice eq ""} {
                continue
            }
        }
        set load [clock_skew_input $inst]
        lassign [$load getAvgXY] found x y
        set net_before [[$load getNet] getName]
        insert_buffer -buffer_cell $choice -load_pins [list [clock_skew_sta_pin $load]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_skew_$::clock_skew_serial -net_name clock_skew_net_$::clock_skew_serial
        incr ::clock_skew_serial
        # The new net is found from the load pin, since the names may gain a suffix.
        dict set changed_nets $net_before 1
        dict set changed_nets [[$load getNet] getName] 1
        apply $move $name $delay
        incr inserted
    }

    foreach name [dict keys $changed_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            clock_skew_lump $net
        }
    }
    set predicted {}
    foreach register $::clock_skew_registers value $shift {
        lappend predicted [expr {[lindex $register 1] + $value}]
    }
    set ::clock_skew_predicted $predicted
    set low_after [tcl::mathfunc::min {*}$predicted]
    set high_after [tcl::mathfunc::max {*}$predicted]
    puts [format "Clock skew %s: %d clock inputs moved up (%d cells taken out), %d delay cells inserted; predicted registers %.3f to %.3f ns (skew %.3f), %d s" \
        $clock $moved $removed $inserted $low_after $high_after [expr {$high_after - $low_after}] [expr {[clock seconds] - $start}]]
    return [dict keys $changed_nets]
}
set ::clock_skew_serial 0

# SRAM clock lead
# Each SRAM's clock must lead the mean of the registers in its pin band (within 40 um of its pin
# edge, over its width, as scripts/clock_report.tcl counts them) by the plan's lead. Where it
# does not, the buffers and delay cells that serve that SRAM pin alone, between it and the first
# cell that serves anything else, are taken out one at a time, nearest the pin first, until it
# does; after each removal the pin is predicted to arrive when the removed cell's input did.
# Returns the nets whose pins changed.
# Whether every load of a net is a macro pin or a dummy load (a cell with no output net)
proc clock_skew_macros_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] &&
            [clock_skew_output [$iterm getInst]] ne ""} {
            return 0
        }
    }
    return 1
}

proc clock_skew_sram_lead {clock scene min_lead margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set changed_nets [dict create]
    clock_skew_read $clock $scene
    set placed {}
    foreach register $::clock_skew_registers {
        lassign [[[lindex $register 0] getInst] getLocation] x y
        lappend placed [list $x $y [lindex $register 1]]
    }

    # Lead of each SRAM clock, grouped by the pin that moves up the tree for it
    # A leaf buffer that clocks macros alone stays beside them and its own input moves up, so that
    # the wire to the macros keeps its driver. On eco_20 clkbuf_leaf_55_clk clocked u_fb[1] and
    # u_fb[2] at the end of seven delay buffers that served nothing else; with two macro pins on
    # its net, the older step found no chain and left them 0.303 and 0.074 ns behind their bands.
    sta::find_timing
    set movers [dict create]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set pin [$macro findITerm A_CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set box [$macro getBBox]
        set edge [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        set band {}
        foreach entry $placed {
            lassign $entry x y value
            if {$x >= [$box xMin] && $x <= [$box xMax] && abs($y - $edge) <= 40 * $dbu} {
                lappend band $value
            }
        }
        if {![llength $band]} {
            puts "Clock skew: [$macro getName] has no register in its pin band"
            continue
        }
        set arrival [clock_skew_arrival [clock_skew_sta_pin $pin] $scene $clock]
        if {$arrival eq ""} {
            puts "Clock skew: [$macro getName] has no clock arrival"
            continue
        }
        set lead [expr {[tcl::mathop::+ {*}$band] / [llength $band] - $arrival}]
        set mover $pin
        set leaf [clock_skew_driver [$pin getNet]]
        if {$leaf ne "" && [regexp {^sg13g2_(buf|dlygate)} [[$leaf getMaster] getName]] &&
            [clock_skew_macros_only [$pin getNet]]} {
            set mover [$leaf findITerm A]
        }
        dict lappend movers "[[$mover getInst] getName]/[[$mover getMTerm] getName]" \
            [list $mover $macro [llength $band] $lead]
    }

    # Chain buffers that serve the moving pin alone go, nearest the pin first, with the arrival at
    # each cell's input read before any change.
    dict for {key entries} $movers {
        set mover [lindex $entries 0 0]
        set need [tcl::mathfunc::max {*}[lmap entry $entries {expr {$min_lead + $margin - [lindex $entry 3]}}]]
        set start [clock_skew_arrival [clock_skew_sta_pin $mover] $scene $clock]
        set chain {}
        set net [$mover getNet]
        while {$need > 0 && $start ne "" && [clock_skew_loads $net] == 1} {
            set driver [clock_skew_driver $net]
            if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
                break
            }
            set driver_arrival [clock_skew_arrival [clock_skew_sta_pin [$driver findITerm A]] $scene $clock]
            if {$driver_arrival eq ""} {
                break
            }
            lappend chain [list $driver $driver_arrival]
            set net [[$driver findITerm A] getNet]
        }
        set gained 0.0
        set removed 0
        foreach entry $chain {
            if {$gained >= $need} {
                break
            }
            lassign $entry candidate candidate_arrival
            set input_net [[$candidate findITerm A] getNet]
            set output_net [$mover getNet]
            $mover disconnect
            $mover connect $input_net
            dict set changed_nets [$input_net getName] 1
            set gained [expr {$start - $candidate_arrival}]
            puts [format "Clock skew: %s (%s) taken out of the clock of %s, %.3f ns gained" \
                [$candidate getName] [[$candidate getMaster] getName] $key $gained]
            odb::dbInst_destroy $candidate
            odb::dbNet_destroy $output_net
            clock_skew_lump $input_net
            incr removed
        }
        foreach entry $entries {
            lassign $entry - macro count lead
            set lead [expr {$lead + $gained}]
            set note [expr {$lead < $min_lead + $margin ? ", short of the lead, with no cell left that serves its clock alone" : ""}]
            puts [format "Clock skew: %s leads its %d pin-band registers by %.3f ns (predicted) after %d cells taken out above %s%s" \
                [$macro getName] $count $lead $removed $key $note]
        }
    }
    return [dict keys $changed_nets]
}

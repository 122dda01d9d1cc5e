# Timing after the clock tree

# Clock gates free again
# Detailed placement left the clock gates FIRM, so that the tree builder would not move them
# (flow/detail_place.tcl); the legalization and repairs below may move them again.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# Port budgets count from the mean clock arrival, so the constraints are read again on the tree.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Hold margin at the scan inputs
# In route_5, hold at the first flop of a scan chain, behind its scan input, lost up to 0.18 ns
# between global route and sign-off, since its short data path follows the clock skew that the
# routed tree has there. The flow's constraints (not the project's, which sign-off reads) ask
# 0.2 ns more hold of the scan inputs. The SRAM inputs, which lost up to 0.11 ns, get no such
# margin: with 0.1 or 0.15 ns more there (route_6, route_7), the global-route repair stalled
# at the data inputs of u_hist[1] for an hour, and global route then ended with overflow.
set_input_delay {*}[at_mean_arrival clk] -min -0.2 \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival apb_pclk] -min -0.2 [get_ports {scan_in[7]}]

# Clock buffers over the library's fanout limit
# The tree builder has no fanout bound of its own. In route_5 the root buffer of two gated clocks'
# subtrees drove 16 leaf buffers against the library's limit of 8. Each such buffer is cloned at
# its own level: the copy takes the same input, and the sinks are split by position between the
# copies, so the subtree keeps its depth. Detailed placement below legalizes the copies.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set in_net ""
        set out_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set out_net [$iterm getNet]
            } elseif {[$iterm isInputSignal]} {
                set in_net [$iterm getNet]
            }
        }
        if {$out_net eq "" || $out_net eq "NULL" || $in_net eq "" || $in_net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set count [llength $sinks]
        if {$count <= $limit} {
            continue
        }
        # Split along the wider spread of the sinks.
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sinks [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
        set groups [expr {($count + $limit - 1) / $limit}]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set group 1} {$group < $groups} {incr group} {
            set part [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name "[$inst getName]_split$group"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            set net [odb::dbNet_create $block "[$out_net getName]_split$group"]
            $net setSigType CLOCK
            set sx 0
            set sy 0
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
                set sx [expr {$sx + [lindex $sink 1]}]
                set sy [expr {$sy + [lindex $sink 2]}]
            }
            foreach iterm [$copy getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                } else {
                    $iterm connect $in_net
                }
            }
            $copy setLocation [expr {round($sx / [llength $part])}] [expr {round($sy / [llength $part])}]
            $copy setPlacementStatus PLACED
        }
        puts [format "Clock fanout: %s drove %d sinks; split into %d copies" [$inst getName] $count $groups]
        incr split
    }
    puts "Clock fanout: $split buffers split"
}
split_clock_fanout 8
global_connect
estimate_parasitics -placement

# SRAM clocks ahead of their registers
# The tree builder brings each SRAM clock to the registers' mean arrival through a chain of delay
# buffers. Buffers are taken out of that chain until the SRAM clock arrives 0.3 ns (the skew
# target) before the mean of the flops in its pin band, which launch its inputs and catch its
# read data. That eases the SRAM input hold and gives the 6.5 ns read more of the cycle, and the
# inputs' setup has about 5 ns to spare.
proc clock_latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc early_sram_clocks {lead band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            lappend registers [list $x $y $pin]
        }
    }
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set edge [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        set sum 0.0
        set count 0
        foreach entry $registers {
            lassign $entry x y pin
            if {$x >= [$box xMin] && $x <= [$box xMax] && abs($y - $edge) <= $band * $dbu} {
                set sum [expr {$sum + [clock_latency $pin]}]
                incr count
            }
        }
        if {!$count} {
            puts "SRAM clock: no register in the pin band of [$macro getName]"
            continue
        }
        set target [expr {$sum / $count - $lead}]
        set clock_pin [$macro findITerm A_CLK]
        set sta_pin [sta::find_pin "[string map {\\ {}} [$macro getName]]/A_CLK"]
        set before [clock_latency $sta_pin]
        set removed 0
        while {[clock_latency $sta_pin] > $target} {
            set net [$clock_pin getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match *delaybuf_* [$driver getName]]} {
                break
            }

            # A delay buffer that serves only macros is taken out. One that also drives cells
            # keeps them, and the SRAM clock pin alone moves to its input.
            set input [[$driver findITerm A] getNet]
            set loads {}
            set cell_loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                    if {![[[$iterm getInst] getMaster] isBlock]} {
                        incr cell_loads
                    }
                }
            }
            if {$cell_loads == 0} {
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $input
                }
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            } else {
                set input_loads 0
                foreach iterm [$input getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr input_loads
                    }
                }
                if {$input_loads >= 8} {
                    break
                }
                $clock_pin disconnect
                $clock_pin connect $input
            }
            estimate_parasitics -placement
            incr removed
        }
        puts [format "SRAM clock: %s %.3f -> %.3f ns, pin-band registers %.3f ns (%d), %d delay buffers passed" \
            [$macro getName] $before [clock_latency $sta_pin] [expr {$sum / $count}] $count $removed]
    }
}
early_sram_clocks 0.3 40

# Register groups toward one arrival
# In cts_6, on route_19's placement, this took the register skew at the slow corner from 0.688 to
# 0.302 ns (typical 0.473 to 0.274 ns, fast 0.359 to 0.256 ns) with 65 inserted cells, and the
# mean insertion stayed at 3.26 ns. The repair below then ended at -0.68 ns against -0.80 ns
# without it. In route_19 the balance stopped the stage with EST-0104. Its delay cells now go in
# ahead of its gate moves in each pass, and flow/balance.tcl says why.
source $::env(FLOW_HOOKS)/balance.tcl
balance_clock_groups clk slow 0.05 14 8

# The hold margin here is CTS_HOLD_MARGIN. The flow's global-route stage reads HOLD_SLACK_MARGIN,
# which is kept small: a margin of 0.05 there made its incremental repair chase one scan link for
# over 45 minutes (route_3), each buffer moving the endpoint's clock as much as its data, and its
# hold repair took most of an hour in route_5. Hold is cheaper to repair here. The setup margin here
# covers part of the loss that global-route parasitics show after the tree (about 0.9 ns in
# route_3), so that the slower repair at global route has less to do.
# The setup repair runs first with every move, then its buffer chains are taken out
# (flow/chains.tcl) and a second setup pass without the buffer move mends what that cost; on
# route_16's tree that took a plain STA from -0.574 ns (TNS -1.90) to -0.21 ns (TNS -0.68). The
# second pass asks 0.3 ns, more than the first, toward the loss that global-route parasitics show
# (about 0.6 ns on IHP at this size). Hold is repaired last.
# Signal wires at 1.2 times the platform's capacitance, as at global route (flow/grt.tcl), so that
# the repairs here see what global route will show. With the platform's value the tree stage of
# route_20 ended at +0.04 ns and its global route began at -1.29 ns on 1,048 endpoints. With the
# scaled value the same placement ended the stage at -0.73 ns, and a global route of that tree,
# before any repair, read 240 endpoints under 0 (trial cts_7).
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.2 * 1.73072E-04}]
estimate_parasitics -placement
source $::env(FLOW_HOOKS)/chains.tcl
repair_timing_helper -setup -setup_margin $::env(CTS_SETUP_MARGIN)
remove_repair_chains 3
estimate_parasitics -placement
set sequence [expr {[info exists ::env(SETUP_MOVE_SEQUENCE)] ? $::env(SETUP_MOVE_SEQUENCE) : ""}]
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split
repair_timing_helper -setup -setup_margin 0.3
set ::env(SETUP_MOVE_SEQUENCE) $sequence
set hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_MARGIN)
repair_timing_helper -hold
set ::env(HOLD_SLACK_MARGIN) $hold_margin
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns

# Clock insertion delay and skew at one corner
# Usage, from the project root: CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
# CORNER is slow, typ or fast. CLOCK_DB names another database, SPEF its parasitics,
# MAX_SKEW_NS a limit on the skew of each clock over its registers, and MIN_SRAM_LEAD_NS the
# least time by which each SRAM clock must lead the registers in its pin band.

if {![info exists ::env(CLOCK_DB)]} {
    set ::env(CLOCK_DB) build/flow/results/ihp-sg13g2/ceq_top/base/6_final.odb
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}
proc pass {message} {
    puts "pass: $message"
}
proc give_up {message} {
    puts "FAIL: $message"
    puts "clock_report: cannot run"
    exit 1
}

# Views of the corner
# The SRAM's fast view is characterised at -55 C, the cells' at -40 C.
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
if {![info exists ::env(CORNER)] || ![dict exists $views $::env(CORNER)]} {
    give_up "CORNER must be one of [join [dict keys $views] {, }]"
}
set min_lead ""
if {[info exists ::env(MIN_SRAM_LEAD_NS)]} {
    if {![string is double -strict $::env(MIN_SRAM_LEAD_NS)]} {
        give_up "MIN_SRAM_LEAD_NS '$::env(MIN_SRAM_LEAD_NS)' is not a number"
    }
    set min_lead $::env(MIN_SRAM_LEAD_NS)
}
set max_skew ""
if {[info exists ::env(MAX_SKEW_NS)]} {
    if {![string is double -strict $::env(MAX_SKEW_NS)]} {
        give_up "MAX_SKEW_NS '$::env(MAX_SKEW_NS)' is not a number"
    }
    set max_skew $::env(MAX_SKEW_NS)
}

# Libraries, database, parasitics and constraints
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach view [dict get $views $::env(CORNER)] {
    set path $lib_dir/$view.lib
    if {![file exists $path] || [catch {read_liberty $path} message]} {
        give_up "cannot read $path"
    }
    puts "Read: library $path"
}
if {![file exists $::env(CLOCK_DB)] || [catch {read_db $::env(CLOCK_DB)} message]} {
    give_up "cannot read the database $::env(CLOCK_DB)"
}
puts "Read: database $::env(CLOCK_DB)"
if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)] || [catch {read_spef $::env(SPEF)} message]} {
        give_up "cannot read the parasitics $::env(SPEF)"
    }
    puts "Read: parasitics $::env(SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "Read: no SPEF, wire parasitics estimated from placement"
}

# The constraints count port budgets from the mean arrival on a built tree and propagate the
# clocks only when told that the tree exists.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
    give_up "cannot read constraints/func.sdc: $message"
}
puts "Read: constraints constraints/func.sdc with clock_tree_built 1"

set block [ord::get_db_block]

proc buffer_like {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc clock_gate {inst} {
    return [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]
}
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Clock networks: buffers, delay cells, inverters and gates from each port, and the SRAM clock
# pins on them
set networks [dict create]
foreach clock {clk apb_pclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "the database has no connected port $clock"
    }
    set buffers 0
    set gates 0
    set macro_pins {}
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                lappend macro_pins [string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]
                continue
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                incr buffers
            } elseif {[clock_gate $inst] && [[$load getMTerm] getName] eq "CLK"} {
                incr gates
            } else {
                continue
            }
            dict set seen [$inst getName] 1
            lappend pending {*}[output_nets $inst]
        }
    }
    dict set networks $clock [list $buffers $gates $macro_pins]
}

# Port registers: the first flops after an input and the last before an output, through buffers
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL" || $name in {clk apb_pclk}} {
        continue
    }
    set pending [list [$bterm getNet]]
    if {[$bterm getIoType] eq "INPUT"} {
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[buffer_like $inst]} {
                    lappend pending {*}[output_nets $inst]
                } elseif {[[$load getMTerm] getName] eq "D"} {
                    dict set port_registers [$inst getName] 1
                }
            }
        }
    } else {
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set inst [$driver getInst]
                if {[buffer_like $inst]} {
                    lappend pending [[$inst findITerm A] getNet]
                } elseif {[[$driver getMTerm] getName] eq "Q"} {
                    dict set port_registers [$inst getName] 1
                }
            }
        }
    }
}

# Latency of a clock pin: midway between its early and late arrival, as the port budgets count it
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
proc summary {label values} {
    if {![llength $values]} {
        puts [format "  %-16s %6d" $label 0]
        return
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-16s %6d %7.3f %7.3f %7.3f %7.3f" $label [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Report per clock
set clocked 0
foreach clock {clk apb_pclk} {
    lassign [dict get $networks $clock] buffers gates macro_pins
    set groups [dict create sram {} port {} other {}]
    set placed {}
    set unclocked 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set value [latency $pin]
        if {$value eq ""} {
            incr unclocked
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set group [expr {[dict exists $port_registers [$inst getName]] ? "port" : "other"}]
        dict lappend groups $group $value
        lassign [$inst getLocation] x y
        lappend placed [list $x $y $value]
    }
    foreach name $macro_pins {
        set value [latency [sta::find_pin $name]]
        if {$value eq ""} {
            incr unclocked
        } else {
            dict lappend groups sram $value
        }
    }
    set all [concat {*}[dict values $groups]]
    incr clocked [expr {[llength $all] - [llength [dict get $groups sram]]}]

    puts ""
    puts [format "Clock %s at %s: %d sinks, %d buffers and inverters, %d clock gates" \
        $clock $::env(CORNER) [llength $all] $buffers $gates]
    puts [format "  %-16s %6s %7s %7s %7s %7s" sinks count min max mean skew]
    summary "SRAM A_CLK" [dict get $groups sram]
    summary "port registers" [dict get $groups port]
    summary "other registers" [dict get $groups other]
    summary "all" $all

    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "$clock is an ideal clock"
    }
    if {![llength $all]} {
        fail "$clock reaches no sink"
        continue
    }
    if {$unclocked} {
        fail "$unclocked clock pins on $clock have no arrival"
    }
    if {$buffers == 0} {
        fail "$clock has no clock tree: no buffer between the port and its [llength $all] sinks"
    } else {
        pass "$clock is buffered by a tree of $buffers cells"
    }
    # SRAM lead: the registers within 40 um of a macro's pin edge, over its width, against its clock
    # Every macro of the block hangs on clk, so a walk that misses one has lost part of the tree.
    if {$clock eq "clk"} {
        set macros 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                incr macros
            }
        }
        if {[llength $macro_pins] != $macros} {
            fail "[llength $macro_pins] macro clock pins found on the clk tree, against $macros macros in the block"
        }
    }
    foreach name $macro_pins {
        set value [latency [sta::find_pin $name]]
        set macro [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
        if {$value eq "" || $macro eq "NULL"} {
            fail "no clock arrival or instance for $name"
            continue
        }
        set box [$macro getBBox]
        set edge [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        set band {}
        foreach entry $placed {
            lassign $entry x y arrival
            if {$x >= [$box xMin] && $x <= [$box xMax] && abs($y - $edge) <= 40 * [$block getDbUnitsPerMicron]} {
                lappend band $arrival
            }
        }
        if {![llength $band]} {
            fail "no register in the pin band of $name"
            continue
        }
        set lead [expr {[tcl::mathop::+ {*}$band] / [llength $band] - $value}]
        if {$min_lead ne "" && $lead < $min_lead} {
            fail [format "%s leads its %d pin-band registers by %.3f ns, under %.3f ns" $name [llength $band] $lead $min_lead]
        } else {
            pass [format "%s leads its %d pin-band registers by %.3f ns" $name [llength $band] $lead]
        }
    }

    # Skew over the registers; the SRAMs lead on purpose
    set registers_only [concat [dict get $groups port] [dict get $groups other]]
    set skew [expr {[tcl::mathfunc::max {*}$registers_only] - [tcl::mathfunc::min {*}$registers_only]}]
    if {$max_skew eq ""} {
        puts [format "note: %s skew %.3f ns over the registers, no limit given" $clock $skew]
    } elseif {$skew > $max_skew} {
        fail [format "%s skew %.3f ns over the registers exceeds %.3f ns" $clock $skew $max_skew]
    } else {
        pass [format "%s skew %.3f ns over the registers within %.3f ns" $clock $skew $max_skew]
    }
}

set registers 0
foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        incr registers
    }
}
if {$registers > $clocked} {
    puts "note: [expr {$registers - $clocked}] of $registers registers are reached by neither clock"
}

if {$failures} {
    puts "clock_report: $failures failures"
    exit 1
}
puts "clock_report: all checks passed"
exit 0

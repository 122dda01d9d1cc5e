# Distance from each signal pin to its port register
# Usage, from the project root: openroad -no_init -exit scripts/port_flops.tcl
# PORT_DB names another database.

if {![info exists ::env(PORT_DB)]} {
    set ::env(PORT_DB) build/flow/results/ihp-sg13g2/ceq_top/base/6_final.odb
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

# Bounds per interface, Manhattan from the pin centre to the register centre, in um
# The transform link leaves 2.785 ns after uncertainty for the pin, the wire and the register.
# Its registers sit in the north band, at most 100 um under the core top, and its pins lie on
# the die edge 10 um above that.
# The sample and demapper registers sit beside their pins in the north-west and north-east
# corners. Those links leave 4.9 and 4.5 ns, about 2 ns more than the transform link, so we
# allow them twice its reach.
# The APB leaves 9.7 ns, so its bound only keeps the register block beside its pins. They take
# about 440 um of the west edge, and most inputs reach every register of the block through the
# address decode, so we allow that span and the block's own width.
set bounds {
    smp_     200
    tfm_req_ 110
    tfm_rsp_ 110
    dmp_     200
    apb_     600
}
# A ready that drives its port's output registers goes through a buffer tree and a mux to
# every register of the bus, so it has no register of its own and is only reported.
set readies {tfm_req_ready dmp_ready}

if {![file exists $::env(PORT_DB)] || [catch {read_db $::env(PORT_DB)} message]} {
    puts "FAIL: cannot read $::env(PORT_DB)"
    exit 1
}
puts "Database: $::env(PORT_DB)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc buffer_like {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc sequential {inst} {
    return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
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
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Registers next to a port: through buffers only, or else through logic ("logic" is 1). An
# input ends at the data pins of registers, an output at their outputs.
proc port_registers {bterm logic} {
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set found [dict create]
    set seen [dict create]
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[sequential $inst]} {
                if {[[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
                    dict set found [$inst getName] $inst
                }
            } elseif {$logic || [buffer_like $inst]} {
                lappend pending {*}[expr {$input ? [output_nets $inst] : [input_nets $inst]}]
            }
        }
    }
    return [dict values $found]
}

proc distance {inst x y} {
    upvar #0 dbu dbu
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
}

# Distances
set results [dict create]
set unregistered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set interface ""
    foreach prefix [dict keys $bounds] {
        if {[string match $prefix* $name]} {
            set interface $prefix
        }
    }
    if {$interface eq "" || $name in {apb_pclk apb_presetn}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[$bterm getNet] eq "NULL" || ![llength $pins]} {
        fail "port $name is unconnected or has no pin shape"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set route buffers
    set registers [port_registers $bterm 0]
    if {![llength $registers]} {
        set route logic
        set registers [port_registers $bterm 1]
    }
    if {![llength $registers]} {
        lappend unregistered $name
        continue
    }
    set far 0.0
    set far_inst ""
    foreach inst $registers {
        set reach [distance $inst $x $y]
        if {$reach >= $far} {
            set far $reach
            set far_inst [string map {\\ {}} [$inst getName]]
        }
    }
    if {$name in $readies} {
        puts [format "note: %s reaches %d registers through logic, the farthest %s at %.1f um" \
            $name [llength $registers] $far_inst $far]
        continue
    }
    dict lappend results $interface [list $name $far $far_inst $route]
}

if {[llength $unregistered]} {
    puts "note: unused or constant, no register: [join $unregistered { }]"
}

# Worst per interface
set table {}
foreach {interface bound} $bounds {
    if {![dict exists $results $interface]} {
        fail "no port of interface $interface reaches a register"
        continue
    }
    set ports [lsort -real -decreasing -index 1 [dict get $results $interface]]
    set over 0
    foreach port $ports {
        lassign $port name far inst route
        if {$far > $bound} {
            incr over
            if {$over <= 5} {
                fail [format "%s to %s is %.1f um through %s, over %d um" $name $inst $far $route $bound]
            }
        }
    }
    lassign [lindex $ports 0] name far inst route
    if {$over > 5} {
        fail [format "%s: %d of %d ports over %d um" $interface $over [llength $ports] $bound]
    } elseif {$over == 0} {
        pass [format "%s: %d ports within %d um" $interface [llength $ports] $bound]
    }
    lappend table [format "%-9s %5d %5d %6d %-18s %7.1f  %s (%s)" $interface [llength $ports] $over $bound $name $far $inst $route]
}
puts ""
puts [format "%-9s %5s %5s %6s %-18s %7s  %s" interface ports over bound "worst port" um register]
puts [join $table "\n"]
puts ""

if {$failures} {
    puts "port_flops: $failures failures"
    exit 1
}
puts "port_flops: all checks passed"
exit 0

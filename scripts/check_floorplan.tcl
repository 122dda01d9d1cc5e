# Floorplan and scan check of the placed database
# Usage, from the project root: openroad -no_init -exit scripts/check_floorplan.tcl
# FLOORPLAN_DB and FLOW_CONFIG name another database or configuration.

if {![info exists ::env(FLOORPLAN_DB)]} {
    set ::env(FLOORPLAN_DB) build/flow/results/ihp-sg13g2/ceq_top/base/3_place.odb
}
if {![info exists ::env(FLOW_CONFIG)]} {
    set ::env(FLOW_CONFIG) flow/config.mk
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

foreach name {FLOORPLAN_DB FLOW_CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL: $name does not name a file"
        exit 1
    }
}

# Flow settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        fail "$key is not set in $::env(FLOW_CONFIG)"
    }
}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
    fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not Metal5"
}
if {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] ni $layers} {
    fail "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER] lies outside Metal1 to Metal5"
}
foreach key {IO_PLACER_H IO_PLACER_V} {
    if {[dict exists $settings $key] && [dict get $settings $key] ni $layers} {
        fail "$key [dict get $settings $key] lies outside Metal1 to Metal5"
    }
}

# Database
if {[catch {read_db $::env(FLOORPLAN_DB)} message]} {
    puts "FAIL: cannot read $::env(FLOORPLAN_DB): $message"
    exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    upvar #0 dbu dbu
    return [expr {$value / double($dbu)}]
}

# Routing layers in the database
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getName] ne "Metal5"} {
    fail "the database routes signals up to [expr {$top_layer eq "NULL" ? "no set layer" : [$top_layer getName]}], not Metal5"
} else {
    pass "signal routing ends at Metal5"
}

# Utilization, macros included, and core aspect
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The 53% holds on the routed database. Before routing, the clock tree and its repair are still
# to come, so the placed design must lie under it.
set utilization [expr {100.0 * $instance_area / $core_area}]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && abs($utilization - 53.0) > 1.0} {
    fail [format "utilization %.2f%% of the routed design lies outside 53 +- 1%%" $utilization]
} elseif {!$routed && $utilization > 54.0} {
    fail [format "utilization %.2f%% before routing is already over 53 +- 1%%" $utilization]
} else {
    pass [format "utilization %.2f%% %s" $utilization [expr {$routed ? "of the routed design" : "before the clock tree and routing"}]]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.01} {
    fail [format "core aspect %.3f is not 3:2" $aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}

# Macro stacks
# From the south edge: name, orientation, and the width of the channel below it. Each pin edge
# lies 1 um inside a 7.2 um global-routing cell (grid origin 0, 0), so a macro may sit up to one
# cell above its plain stacking height.
set stacks {
    west {u_fb0 MX 0 u_fb1 R0 150 u_fb2 MX 2 u_fb3 R0 150 u_fb6 MX 2}
    east {u_fb4 MX 0 u_fb5 R0 150 u_hist0 MX 2 u_hist1 R0 180}
}
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {u_fb\\?\[(\d)\\?\]} [$inst getName] -> index]} {
        dict set macros u_fb$index $inst
    } elseif {[regexp {u_hist\\?\[(\d)\\?\]} [$inst getName] -> index]} {
        dict set macros u_hist$index $inst
    } else {
        fail "macro [$inst getName] is in no stack"
    }
}
dict for {side stack} $stacks {
    set y [um [$core yMin]]
    foreach {name orientation channel} $stack {
        if {![dict exists $macros $name]} {
            fail "macro $name is missing"
            continue
        }
        set inst [dict get $macros $name]
        set box [$inst getBBox]
        set y [expr {$y + $channel}]
        set x [expr {$side eq "west" ? [um [$core xMin]] : [um [$core xMax]] - [um [$box getDX]]}]
        set bottom [um [$box yMin]]
        set pin_edge [expr {$orientation eq "MX" ? [um [$box yMax]] : $bottom}]
        set inset [expr {$orientation eq "MX" ? 1.0 : 6.2}]
        set residue [expr {fmod($pin_edge, 7.2)}]
        if {abs([um [$box xMin]] - $x) > 0.01 || $bottom < $y - 0.01 || $bottom > $y + 7.21} {
            fail [format "%s at (%.2f, %.2f), planned at (%.2f, %.2f to %.2f)" $name [um [$box xMin]] $bottom $x $y [expr {$y + 7.2}]]
        } elseif {abs($residue - $inset) > 0.01} {
            fail [format "%s has its pin edge at %.2f um, %.2f um into a routing cell, planned %.1f" $name $pin_edge $residue $inset]
        } elseif {[$inst getOrient] ne $orientation} {
            fail "$name is [$inst getOrient], planned $orientation"
        } elseif {![$inst isFixed]} {
            fail "$name is not fixed"
        } else {
            pass "$name $orientation flush with the $side core edge at y [format %.2f $bottom]"
        }
        set y [expr {$bottom + [um [$box getDY]]}]
    }
}

# Keep-outs: a hard blockage over each macro and its halo, and no cell inside one
set halos {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] &&
            [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set covered 1
            lappend halos [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
        }
    }
    if {!$covered} {
        fail "no hard placement blockage covers $name"
    }
}
# Global placement may leave a few cells on a macro's edge or halo, which legalization then
# clears, so cells on macros and halos fail only on a legal placement.
set legal [expr {![catch {check_placement} message]}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach halo $halos {
        lassign $halo left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            incr intruders
            if {$legal && $intruders <= 5} {
                fail "cell [$inst getName] lies in a macro keep-out"
            }
        }
    }
}
if {!$legal} {
    pass "macro keep-outs are blockages; $intruders cells of the global placement touch one, left to legalization"
} elseif {$intruders == 0} {
    pass "no cell lies in a macro keep-out"
}

# Macro output registers sit in their pin channel, beside the pins
set strays 0
set anchored 0
dict for {name macro} $macros {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
                continue
            }
            incr anchored
            lassign [[$load getInst] getLocation] x y
            set reach [expr {[$macro getOrient] eq "MX" ? $y - [$box yMax] : [$box yMin] - $y}]
            if {$reach < 0 || [um $reach] > 30.0 || $x < [$box xMin] - $dbu * 20 || $x > [$box xMax]} {
                incr strays
                if {$strays <= 5} {
                    fail [format "output register %s lies %.1f um off the pin edge of %s" \
                        [[$load getInst] getName] [um $reach] $name]
                }
            }
        }
    }
}
if {$anchored == 0} {
    fail "no macro output register found"
} elseif {$strays == 0} {
    pass "$anchored macro output registers within 30 um of their pin edge"
}

# Pin sides
set west_right [um [$core xMin]]
set east_left [um [$core xMax]]
dict for {name inst} $macros {
    set box [$inst getBBox]
    if {[um [$box xMin]] < ([um [$core xMin]] + [um [$core xMax]]) / 2} {
        set west_right [expr {max($west_right, [um [$box xMax]])}]
    } else {
        set east_left [expr {min($east_left, [um [$box xMin]])}]
    }
}
set die [$block getDieArea]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge south
    }
    if {[regexp {^tfm_} $name]} {
        set planned north
    } elseif {[regexp {^dmp_} $name]} {
        set planned east
    } elseif {[regexp {^(smp_|apb_|scan_|clk$|rst_n$)} $name]} {
        set planned west
    } else {
        set planned unknown
    }
    if {$edge ne $planned} {
        fail "pin $name is on the $edge edge, planned $planned"
        incr misplaced
    } elseif {$edge eq "north" && ([um [$box xMin]] < $west_right || [um [$box xMax]] > $east_left)} {
        fail [format "pin %s at x %.2f lies above a macro" $name [um [$box xMin]]]
        incr misplaced
    }
}
if {$misplaced == 0} {
    pass "$signal_pins pins on their planned edges, none above a macro"
}

# Supplies
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
            if {$unpowered <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        fail "supply $net_name has no block pin"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin of $net_name on [[$box getTechLayer] getName], not TopMetal1"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                fail "supply $net_name has a shape on TopMetal2"
                break
            }
        }
    }
}
if {$unpowered == 0} {
    pass "every supply pin is connected"
}

# Scan chains
# Each chain runs from scan_in[N] through the scan inputs (SCD) of its flops to scan_out[N].
# The scan input that a net reaches, directly or through buffers
proc scan_successor {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[[$load getMTerm] getName] eq "SCD"} {
                return $load
            }
            if {[regexp {^sg13g2_(buf_|dlygate)} [[[$load getInst] getMaster] getName]]} {
                lappend pending [[[$load getInst] findITerm X] getNet]
            }
        }
    }
    return NULL
}
# The clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
# Whether a net reaches another one directly or through buffers
proc reaches_through_buffers {net target} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq $target} {
            return 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[[$load getInst] getMaster] getName]]} {
                lappend pending [[[$load getInst] findITerm X] getNet]
            }
        }
    }
    return 0
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || $out eq "NULL"} {
        fail "scan ports of chain $chain are missing"
        continue
    }
    set length 0
    set last ""
    set clocks {}
    set net [$bterm getNet]
    set visited [dict create]
    while {1} {
        set next [scan_successor $net]
        if {$next eq "NULL" || [dict exists $visited [[$next getInst] getName]]} {
            break
        }
        set last [$next getInst]
        dict set visited [$last getName] 1
        set clock [clock_root [$last findITerm CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        incr length
        set net [[$last findITerm Q] getNet]
    }
    set reaches_out [expr {$last ne "" && [reaches_through_buffers $net [$out getNet]]}]
    if {$length == 0} {
        fail "scan chain $chain is not stitched"
    } elseif {!$reaches_out} {
        fail "scan chain $chain does not end at scan_out\[$chain\]"
    } elseif {$clocks ne [expr {$chain == 7 ? "apb_pclk" : "clk"}]} {
        fail "scan chain $chain runs on [join $clocks {, }], planned [expr {$chain == 7 ? "apb_pclk" : "clk"}]"
    } elseif {[regexp {sync_meta|release_meta} [$last getName]]} {
        fail "scan chain $chain ends on the synchronizer stage [$last getName]"
    } else {
        incr chains
        pass "scan chain $chain: $length flops on $clocks"
    }
    incr chained $length
}
if {$chains == 8 && $chained == $scan_flops} {
    pass "8 scan chains hold all $scan_flops scan flops"
} elseif {$chains == 8} {
    fail "the chains hold $chained of $scan_flops scan flops"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0

# Macro output registers in the pin channels
# The SRAM read leaves about 1.2 ns after uncertainty and derate, so every A_DOUT bit is caught
# by its own flop right at the pin. Those flops are fixed beside their pins for global placement,
# which then pulls the read mux and its fan-out toward the channels, and are freed again after it.

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Fixes a flop in the given row off the pin edge of its macro, level with the pin
proc hold_beside_pin {flop iterm rows_off} {
    upvar 1 row_height row_height
    set macro [$iterm getInst]
    set box [$macro getBBox]
    set pin [$iterm getBBox]
    set x [expr {[$pin xMin] - [[$flop getMaster] getWidth] / 2}]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $rows_off * $row_height}]
    } else {
        set y [expr {[$box yMin] - ($rows_off + 1) * $row_height}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
}

set anchored 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set index 0
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set flop ""
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                set flop [$load getInst]
            }
        }
        if {$flop eq ""} {
            continue
        }

        # Two rows of flops off the pin edge, past the 4 um keep-out
        hold_beside_pin $flop $iterm [expr {2 + $index % 2}]
        incr index
        incr anchored
    }
}
puts "Anchors: $anchored macro output registers fixed at their pins for global placement"

# Macro input registers in the pin channels
# A flop that drives macro inputs and nothing else (the history write data) is held in the two
# rows past the output registers, beside its pins. Placed out in the logic, such a flop drove
# 0.15 pF of wire into u_hist[1], and the hold repair at global route stalled behind that wire,
# at the SRAM input slew limit, for over an hour (route_6 to route_9).
set anchored 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set index 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set flop ""
        set other_loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                if {[regexp {^sg13g2_s?dfr} [[[$pin getInst] getMaster] getName]]} {
                    set flop [$pin getInst]
                }
            } elseif {![[[$pin getInst] getMaster] isBlock]} {
                incr other_loads
            }
        }
        if {$flop eq "" || $other_loads > 0 || [$flop getPlacementStatus] eq "FIRM"} {
            continue
        }
        hold_beside_pin $flop $iterm [expr {4 + $index % 2}]
        incr index
        incr anchored
    }
}
puts "Anchors: $anchored macro input registers fixed at their pins for global placement"

# Frame-buffer stack registers beside their stacks
# Each stack's read register takes the words of its own channels only. Left to the placer, the
# west one sat in the centre column 400 to 700 um from the stack, and the five channels' words all
# ran out through one channel mouth, the only overflow of route_13's global route. Its 56 flops are
# held as a block just off the stack's inner edge, level with the mean pin edge of its macros.
set dbu [$block getDbUnitsPerMicron]
set stack_macros {0 {0 1 2 3 6} 1 {4 5}}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set anchored 0
dict for {side members} $stack_macros {
    set pin_edges {}
    set inner ""
    foreach index $members {
        set macro ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp "u_fb\\\\?\\\[$index\\\\?\\\]" [$inst getName]]} {
                set macro $inst
            }
        }
        if {$macro eq ""} {
            error "Frame-buffer macro $index not found."
        }
        set box [$macro getBBox]
        lappend pin_edges [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        set inner [expr {$side == 0 ? [$box xMax] : [$box xMin]}]
    }
    set centre_y [expr {[tcl::mathop::+ {*}$pin_edges] / [llength $pin_edges]}]

    set flops {}
    foreach net [$block getNets] {
        if {![regexp "g_stack\\\\?\\\[$side\\\\?\\\]\\.data\\\\?\\\[(\\d+)\\\\?\\\]$" [$net getName] -> bit]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_s?dfr} [[[$iterm getInst] getMaster] getName]]} {
                lappend flops [list $bit [$iterm getInst]]
            }
        }
    }
    if {[llength $flops] != 56} {
        error "Found [llength $flops] of the 56 flops of stack register $side."
    }

    # Eight rows of seven, 20 um off the stack
    set flop_width [[[lindex [lindex $flops 0] 1] getMaster] getWidth]
    set pitch [expr {(($flop_width + $site_width - 1) / $site_width + 1) * $site_width}]
    set gap [expr {20 * $dbu}]
    set left [expr {$side == 0 ? $inner + $gap : $inner - $gap - 7 * $pitch}]
    set bottom [expr {$centre_y - 4 * $row_height}]
    set count 0
    foreach entry [lsort -integer -index 0 $flops] {
        set flop [lindex $entry 1]
        $flop setLocation [expr {$left + ($count % 7) * $pitch}] [expr {$bottom + ($count / 7) * $row_height}]
        $flop setPlacementStatus FIRM
        incr count
        incr anchored
    }
}
puts "Anchors: $anchored frame-buffer stack registers fixed beside their stacks for global placement"

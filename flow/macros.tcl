# Frame-buffer and history macro stacks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by master and instance name
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    if {[regexp {u_fb\\?\[(\d)\\?\]} [$inst getName] -> index]} {
        dict set macros u_fb$index $inst
    } elseif {[regexp {u_hist\\?\[(\d)\\?\]} [$inst getName] -> index]} {
        dict set macros u_hist$index $inst
    } else {
        error "Macro [$inst getName] belongs to no stack."
    }
}
if {[dict size $macros] != 9} {
    error "Found [dict size $macros] of the nine $::env(SRAM_MASTER) macros."
}

set master [[dict get $macros u_fb0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Stacks from the south edge
# The lower macro of a pair is mirrored (MX) so that its pins, on the bottom edge of the master,
# face up into the channel, where the upper macro (R0) faces down. A channel must carry the write
# bus, the address and both macros' read data out to the centre column. An 80 um channel ran out
# of horizontal tracks at its mouth with about 250 such nets. At 120 um the middle west channel
# still overflowed near its mouth in route_13 and route_14, where the per-channel read registers
# and the stack's select join the read words, so the frame-buffer channels are 150 um and the
# history channel, with about 280 nets and the merge unit at its mouth, 180 um.
# Each pin edge is moved up to 1 um inside a 7.2 um global-routing cell (grid origin 0, 0), so
# that the cell holding a row of pins lies almost wholly in the channel and keeps its capacity.
# Macros that stand back to back keep at least 2 um apart, ordinary macro spacing. Abutted, their
# NWell strips were 0.92 um apart, which the sign-off well deck flags once it has replaced each
# macro by a stand-in without its well taps (NW.b1).
set gcell 7.2
set pin_inset 1.0
set stacks {
    west {u_fb0 MX 0 u_fb1 R0 150 u_fb2 MX 2 u_fb3 R0 150 u_fb6 MX 2}
    east {u_fb4 MX 0 u_fb5 R0 150 u_hist0 MX 2 u_hist1 R0 180}
}
dict for {side stack} $stacks {
    set x [expr {$side eq "west" ? $core_left : $core_right - $macro_width}]
    set y $core_bottom
    foreach {name orientation channel} $stack {
        set y [expr {$y + $channel}]
        if {$orientation eq "MX"} {
            set top [expr {ceil(($y + $macro_height - $pin_inset) / $gcell) * $gcell + $pin_inset}]
            set y [expr {$top - $macro_height}]
        } else {
            set y [expr {ceil(($y + $pin_inset) / $gcell) * $gcell - $pin_inset}]
        }
        set y [expr {round($y * 200) / 200.0}]
        set inst [dict get $macros $name]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + $macro_height}]
    }
    if {$y > $core_top} {
        error "The $side stack reaches [format %.2f $y] um, above the core top at [format %.2f $core_top] um."
    }
}

# Keep-outs
# A thin hard halo keeps cells off the macro edges. The pin edges get a wider one, so that the
# Metal2 pins keep their access.
set halo 2.0
set pin_halo 4.0
foreach name [dict keys $macros] {
    set box [[dict get $macros $name] getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {[[dict get $macros $name] getOrient] eq "MX"} {
        set top [expr {$top + $pin_halo}]
        set bottom [expr {$bottom - $halo}]
    } else {
        set bottom [expr {$bottom - $pin_halo}]
        set top [expr {$top + $halo}]
    }
    set left [expr {max($left - $halo, $core_left)}]
    set right [expr {min($right + $halo, $core_right)}]
    set bottom [expr {max($bottom, $core_bottom)}]
    set top [expr {min($top, $core_top)}]
    create_blockage -region [list $left $bottom $right $top]
}

# Gaps between back-to-back macros
# Such a pair stands 2 um apart or a little more after the alignment step (8.12 um in the west
# stack), and no cell may sit in the gap: its wires could leave only over the macros, which leave
# no horizontal track free. With the core's bottom edge at 3.78 um, one row of the gap between
# u_fb3 and u_fb6 lay clear of both halos, the placer put framebuffer logic there, and global
# routing of route_29's first start ended with 388 overflows over those two macros.
dict for {side stack} $stacks {
    set lower ""
    foreach {name orientation channel} $stack {
        set box [[dict get $macros $name] getBBox]
        if {$lower ne "" && $channel < 2 * $pin_halo} {
            create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
        set lower $box
    }
}

# Routing space in the channels
# Only the pin-edge bands hold cells: the output and input registers, the address select, the tie
# cells and the buffers. The middle of each channel stays clear for the wires that run out to the
# mouth. The bands are five rows deep, and eight in the history channel, which also holds the
# 128 write-data registers. With five rows there (route_10) the band overflowed, the placer put
# 446 of the macros' tie cells over 100 um from their pins, up to 916 um across u_hist[1], and
# global routing ran into 15,444 overflows where route_9 had 270.
dict for {side stack} $stacks {
    set lower ""
    foreach {name orientation channel} $stack {
        set box [[dict get $macros $name] getBBox]
        set band [expr {$pin_halo + ($channel >= 180 ? 8 : 5) * 3.78}]
        if {$channel > 2 * $band && $lower ne ""} {
            set bottom [expr {[$lower yMax] / double($dbu) + $band}]
            set top [expr {[$box yMin] / double($dbu) - $band}]
            create_blockage -region [list [expr {[$box xMin] / double($dbu)}] $bottom [expr {[$box xMax] / double($dbu)}] $top]
        }
        set lower $box
    }
}

# Report
foreach name [lsort [dict keys $macros]] {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    puts [format "Macro %-8s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Zones around the macro stacks
# Metal1 to Metal4 are blocked over the macros, so no wire can go north or south across a stack.
# A net whose pins lie in a pin channel and somewhere else would need a detour through the
# channel's mouth, which the placer does not see and the global router would rather overflow
# than take. Each such net is split here: the pins of every zone but the driver's hang behind a
# buffer at that zone's mouth, on the centre-column side of the stack. Every remaining wire then
# has a route of its plain Manhattan length.
#
# The zones are the pin channels between facing macros and the corners over the stacks, whose
# top macro faces up into them. The rest of the core is one open zone. Only zones on the same
# side of the die lack a plain route between them, so only nets that touch two of those are
# split.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set max_fanout 8

# Stacks
set stack_edges [dict create west [list [$core xMax] [$core xMin] [$core yMin]] \
                             east [list [$core xMax] [$core xMin] [$core yMin]]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set side [expr {[$box xMin] < $middle ? "west" : "east"}]
    lassign [dict get $stack_edges $side] left right top
    dict set stack_edges $side [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}] \
        [expr {max($top, [$box yMax])}]]
    lappend macro_boxes [list $inst $side [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Zones: name, box, mouth
# A corner's mouth lies 40 um above the stack, clear of the output registers of the top macro,
# which legalization would otherwise push aside to make room for the buffers.
set zones {}
dict for {side edges} $stack_edges {
    lassign $edges left right top
    set mouth_x [expr {$side eq "west" ? $right + 4 * $dbu : $left - 8 * $dbu}]
    lappend zones [list $side-corner [list $left $top $right [$core yMax]] [list $mouth_x [expr {$top + 40 * $dbu}]]]
}
set channel_count 0
foreach lower $macro_boxes {
    lassign $lower lower_inst side orientation left bottom right top
    if {$orientation ne "MX"} {
        continue
    }
    foreach upper $macro_boxes {
        lassign $upper upper_inst upper_side upper_orientation upper_left upper_bottom
        set gap [expr {$upper_bottom - $top}]
        if {$upper_orientation eq "R0" && $upper_left == $left && $gap > 0 && $gap < 200 * $dbu} {
            set mouth_x [expr {$side eq "west" ? $right + 4 * $dbu : $left - 8 * $dbu}]
            lappend zones [list $side-channel-$channel_count [list $left $top $right $upper_bottom] \
                [list $mouth_x [expr {($top + $upper_bottom) / 2}]]]
            incr channel_count
        }
    }
}

proc zone_of {x y} {
    upvar 1 zones zones
    foreach zone $zones {
        lassign [lindex $zone 1] left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return [lindex $zone 0]
        }
    }
    return open
}

# A macro pin belongs to the zone that its pin edge faces.
proc pin_zone {iterm} {
    upvar 1 zones zones
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set inst [$iterm getInst]
    set inst_box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getOrient] eq "MX"} {
            set y [expr {[$inst_box yMax] + 1}]
        } else {
            set y [expr {[$inst_box yMin] - 1}]
        }
    } else {
        set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    }
    return [zone_of $x $y]
}

proc new_buffer {name input x y} {
    upvar 1 block block buffer_master buffer_master row_height row_height
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $x [expr {$y - $y % $row_height}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Split the nets
set mouths [dict create open {0 0}]
foreach zone $zones {
    dict set mouths [lindex $zone 0] [lindex $zone 2]
}
set split_count 0
set buffer_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            dict lappend loads [pin_zone $iterm] $iterm
        }
    }
    if {$driver eq "" || [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    # Only two zones on one side of the die have no plain route between them.
    set home [pin_zone $driver]
    set away [dict remove $loads $home]
    set sides [dict create]
    foreach zone [concat $home [dict keys $away]] {
        if {$zone ne "open"} {
            dict incr sides [lindex [split $zone -] 0]
        }
    }
    set crossing 0
    dict for {side count} $sides {
        if {$count > 1} {
            set crossing 1
        }
    }
    if {!$crossing} {
        continue
    }
    incr split_count
    dict for {zone members} $away {
        if {$zone eq "open"} {
            continue
        }
        lassign [dict get $mouths $zone] mouth_x mouth_y
        set branch [new_buffer "zone_buffer_$buffer_count" $net $mouth_x $mouth_y]
        incr buffer_count

        # Groups of at most eight loads, each behind its own buffer when there are more. The
        # fanout repair passes over some nets into macro pins, so those must not be left to it.
        # Larger groups are left to it, since any tree inside one zone routes.
        if {[llength $members] > $max_fanout && [llength $members] <= $max_fanout * $max_fanout} {
            set placed {}
            foreach iterm $members {
                set box [$iterm getBBox]
                lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
            }
            set placed [lsort -integer -index 0 $placed]
            set groups [expr {int(ceil([llength $placed] / double($max_fanout)))}]
            for {set group 0} {$group < $groups} {incr group} {
                set chunk [lrange $placed [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]]
                set sum 0
                foreach entry $chunk {
                    set sum [expr {$sum + [lindex $entry 0]}]
                }
                set leaf [new_buffer "zone_buffer_$buffer_count" $branch [expr {$sum / [llength $chunk]}] $mouth_y]
                incr buffer_count
                foreach entry $chunk {
                    set iterm [lindex $entry 1]
                    $iterm disconnect
                    $iterm connect $leaf
                }
            }
        } else {
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $branch
            }
        }
    }
}
global_connect
puts "Zones: [llength $zones] zones beside the stacks, $split_count nets split behind $buffer_count buffers"

# Timing ECO on the routed database
# Run through the flow's own environment (make eco): the database is the base variant's
# 6_final.odb, copied to this variant as 6_eco_in.odb with its constraints. The result is written
# as 6_1_fill.odb, from which the flow's final report and GDS steps make 6_final.odb and .gds.
#
# On extracted parasitics: slew and capacitance first, by sizing (the global-route estimate left
# long nets on small drivers), then setup and hold at both corners, to the margins below. Only
# new, resized and moved cells are placed again, and only the nets on their pins lose their wires
# and are routed again.

# Margins of the repairs
# Sign-off reads the slow corner with 1.12 and the fast with 0.88 times the extracted capacitance
# (its max and min RC), and this script reads the same (see extract below). What is left between
# the two is the estimate of the nets that this script changes before they are routed: setup is
# repaired to 0.1 ns and hold to 0.05 ns.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# Sign-off's clock slew limit at the register clock pins, in ns
set eco_clock_slew_limit 0.15
# Utilization of the outline (macros included) down to which hold buffers are taken out below.
# The ECO's own repairs then added 0.10 points on eco_15 and 0.14 on eco_18, and route_29's global
# route ended at 53.79%, so the target leaves room for them under the bound of 54%.
set eco_utilization_target 53.7
# The plan's least lead of each SRAM clock over the registers in its pin band at the slow corner
set eco_sram_lead 0.25
set ::clock_skew_lumps 0
source $::env(FLOW_HOOKS)/clock_skew.tcl

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Names with brackets that are not bus bits
# The scan port buffers were named after their ports (scan_port_buffer_scan_in[4]). Written to
# SPEF, such a name is escaped and is not found again when the file is read, so the net loses
# its parasitics. The brackets become underscores.
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string match scan_port_* $name] && [regexp {[][]} $name]} {
        $object rename [string map {[ _ ] ""} $name]
    }
}

# Scan chain ends off synchronizer stages
# A synchronizer stage other than the last may feed only the next stage, so a chain must not end
# on one (route_18 ended chains 0 and 4 on middle stages). The nearest flop up the chain that is
# no such stage is moved to the end: three input pins change nets, and no cell moves.
proc chain_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

set scan_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_pin ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set out_pin [[$driver getInst] findITerm A]
        set net [$out_pin getNet]
    }
    if {$out_pin eq "" || $driver eq ""} {
        error "ECO: scan_out\[$chain\] has no buffer between its port and its last flop."
    }
    set members [list [$driver getInst]]
    while {[llength $members] < 6 && [regexp {sync_meta|sync_middle|release_meta|release_middle} [[lindex $members end] getName]]} {
        set previous [chain_source [[[lindex $members end] findITerm SCD] getNet]]
        if {$previous eq "" || ![regexp {^sg13g2_sdf} [[$previous getMaster] getName]]} {
            error "ECO: chain $chain cannot be followed up from [[lindex $members end] getName]."
        }
        lappend members $previous
    }
    set last [llength $members]
    incr last -1
    if {$last == 0} {
        continue
    }
    if {[regexp {sync_meta|sync_middle|release_meta|release_middle} [[lindex $members end] getName]]} {
        error "ECO: chain $chain ends on five synchronizer stages."
    }
    set moved [lindex $members end]
    set after [[lindex $members end-1] findITerm SCD]
    set moved_in [$moved findITerm SCD]
    set after_net [$after getNet]
    set moved_net [$moved_in getNet]
    set end_net [$out_pin getNet]
    $after disconnect
    $after connect $moved_net
    $moved_in disconnect
    $moved_in connect $end_net
    $out_pin disconnect
    $out_pin connect $after_net
    lappend scan_nets $after_net $moved_net $end_net
    puts "ECO: chain $chain ended on [[lindex $members 0] getName]; [$moved getName] moved to its end"
}

# Wires kept through extraction
# Each net's wire is copied before extraction and put back after it, because extraction rewrites
# the wires in place. It joins a net's paths into branches with turns and drops the router's patch
# rectangles, and the detailed router reads such wires wrongly (DRT-1010 where a turn ends on an
# extended point, and min-area and short markers over the whole die in eco_1).
define_process_corner -ext_model_index 0 X
proc extract {name} {
    set block [ord::get_db_block]
    set saved {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial]} {
            set copy [odb::dbWire_create $block]
            $copy append $wire
            lappend saved $net $copy
        }
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach {net copy} $saved {
        $copy attach $net
    }
    # Each corner reads the extraction at sign-off's scale of capacitance. Read at 1.0 for both
    # corners, route_20's final database showed +0.19 ns of setup where sign-off read -0.258 ns
    # (signoff_4, the same path with 10 to 12% more capacitance on each net), and a slew of
    # 2.51 ns where sign-off read 2.79 ns.
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $::env(RESULTS_DIR)/${name}_$corner.spef
        exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $::env(RESULTS_DIR)/$name.spef > $scaled
        if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
            error "ECO: $scaled has no capacitance unit of $scale"
        }
        read_spef -corner $corner $scaled
    }
}

extract 6_eco_in
puts "ECO: before"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
report_tns


# The ECO works in rounds. The second is made only where the first leaves a miss on its own
# extraction after its route: nets that the route makes longer than the estimate that repaired
# them (on route_20, eco_4's one round left u_framebuf/channel_data[184] at 345.5 fF). A round also
# follows while setup is under eco_setup_floor: the metal-only respin routes its nets again on this
# database without any repair, and respin_9 lost 2.7 ps so against eco_18's +0.002 ns.
set eco_rounds 3
set eco_setup_floor 0.02
set ::eco_setup_count 0
set ::eco_clock_split_count 0
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
    puts "ECO: round $eco_round"
    # Nets routed again besides those on changed cells, by name
    if {$eco_round == 1} {
        set extra_nets [lmap net $scan_nets {$net getName}]
    } else {
        set extra_nets {}
    }

    # Cell positions and masters before the edits
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers

    # The layer adjustments are not kept in the database.
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental

    if {$eco_round == 1} {
        # Spare cells to 2% of every region
        # Placement gives each unit's spares by unit area, so some regions ended short of the 2% that
        # every region needs (route_20: north-west 1.37%, channel-2 1.38%, channel-3 1.26%). A region
        # under 1.9% gets clusters here until it reaches 2%, without flops, which must sit on a clock
        # leaf and a scan chain. Regions near 2% are left, because the outline's utilization is within a
        # few hundredths of a point of its bound. Regions and census are those of scripts/spare_map.tcl
        # and must change with it.
        set dbu [$block getDbUnitsPerMicron]

        # The combinational part of the placement cluster
        # Spare flops are left out, because they must sit on a clock leaf and a scan chain.
        set topup_cluster {
            sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_nand4_1 2  sg13g2_nor4_1 2
            sg13g2_a22oi_1 2  sg13g2_o21ai_1 2  sg13g2_mux2_1 2  sg13g2_xor2_1 2
            sg13g2_inv_1 2    sg13g2_buf_2 2
        }

        # Regions as scripts/spare_map.tcl draws them
        # The boxes and the census below must change together with that script's, or the two will
        # disagree on which region is short.
        set core [$block getCoreArea]
        set middle [expr {([$core xMin] + [$core xMax]) / 2}]
        set west_right [$core xMin]
        set east_left [$core xMax]
        set west_top [$core yMin]
        set east_top [$core yMin]
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend macros [list [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box xMin] < $middle} {
                    set west_right [expr {max($west_right, [$box xMax])}]
                    set west_top [expr {max($west_top, [$box yMax])}]
                } else {
                    set east_left [expr {min($east_left, [$box xMin])}]
                    set east_top [expr {max($east_top, [$box yMax])}]
                }
            }
        }
        set band_bottom [expr {[$core yMax] - 100 * $dbu}]
        set topup_regions [list \
            north-west [list [$core xMin] $west_top $west_right [$core yMax]] \
            north-east [list $east_left $east_top [$core xMax] [$core yMax]] \
            north-band [list $west_right $band_bottom $east_left [$core yMax]] \
            centre [list $west_right [$core yMin] $east_left $band_bottom]]
        set channel 0
        foreach lower $macros {
            foreach upper $macros {
                lassign $lower lower_orientation left bottom right top
                lassign $upper upper_orientation upper_left upper_bottom
                if {$lower_orientation eq "MX" && $upper_orientation eq "R0" && $upper_left == $left &&
                    $upper_bottom > $top && $upper_bottom - $top < 200 * $dbu} {
                    lappend topup_regions channel-$channel [list $left $top $right $upper_bottom]
                    incr channel
                }
            }
        }

        proc topup_region_of {inst} {
            lassign [$inst getLocation] x y
            foreach {name box} $::topup_regions {
                lassign $box left bottom right top
                if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                    return $name
                }
            }
            return elsewhere
        }

        # Census as the spare map takes it
        # Every cell but macros, fillers and decaps counts toward the region's cell area, spare tie
        # cells included, and only spare cells other than ties count as spares.
        set topup_cells [dict create]
        set topup_spares [dict create]
        foreach {region box} $topup_regions {
            dict set topup_cells $region 0.0
            dict set topup_spares $region 0.0
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                continue
            }
            set region [topup_region_of $inst]
            if {$region eq "elsewhere"} {
                continue
            }
            set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
            dict set topup_cells $region [expr {[dict get $topup_cells $region] + $area}]
            if {[string match spare_* [$inst getName]] && ![regexp {^sg13g2_tie} [$master getName]]} {
                dict set topup_spares $region [expr {[dict get $topup_spares $region] + $area}]
            }
        }

        # Occupied spans of every row, from placed cells and hard blockages
        set occupied [dict create]
        set first_row [lindex [$block getRows] 0]
        set row_bottom [lindex [$first_row getOrigin] 1]
        set row_height [[$first_row getSite] getHeight]
        proc topup_occupy {left bottom right top} {
            upvar #0 occupied occupied row_bottom row_bottom row_height row_height
            set floor [expr {$row_bottom + (($bottom - $row_bottom) / $row_height) * $row_height}]
            for {set y $floor} {$y < $top} {incr y $row_height} {
                dict lappend occupied $y [list $left $right]
            }
        }
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                continue
            }
            set box [$inst getBBox]
            topup_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} {
                set box [$blockage getBBox]
                topup_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }

        # Free spans of the rows inside a region, on the site grid: {y orientation left right step}
        proc topup_free_spans {box} {
            upvar #0 occupied occupied block block
            lassign $box region_left region_bottom region_right region_top
            set spans {}
            foreach row [$block getRows] {
                lassign [$row getOrigin] row_x row_y
                set site [$row getSite]
                set step [$site getWidth]
                set row_right [expr {$row_x + [$row getSiteCount] * $step}]
                if {$row_y < $region_bottom || $row_y + [$site getHeight] > $region_top ||
                    $row_right <= $region_left || $row_x >= $region_right} {
                    continue
                }
                set taken [expr {[dict exists $occupied $row_y] ? [lsort -integer -index 0 [dict get $occupied $row_y]] : {}}]
                set start [expr {max($row_x, $region_left)}]
                set end [expr {min($row_right, $region_right)}]
                lappend taken [list $end $end]
                foreach span $taken {
                    lassign $span left right
                    set free_left [expr {$row_x + (($start - $row_x + $step - 1) / $step) * $step}]
                    set free_right [expr {$row_x + ((min($left, $end) - $row_x) / $step) * $step}]
                    if {$free_right > $free_left} {
                        lappend spans [list $row_y [$row getOrient] $free_left $free_right $step]
                    }
                    set start [expr {max($start, $right)}]
                    if {$start >= $end} {
                        break
                    }
                }
            }
            return $spans
        }

        # Nearest free place of a width to an anchor point; the span list loses the place taken
        proc topup_take {spans_name width anchor_x anchor_y} {
            upvar $spans_name spans
            set best -1
            set best_distance 0
            set index 0
            foreach span $spans {
                lassign $span y orientation left right step
                if {$right - $left >= $width} {
                    set x [expr {min(max($anchor_x - $width / 2, $left), $right - $width)}]
                    set x [expr {$left + (($x - $left) / $step) * $step}]
                    set distance [expr {abs($x + $width / 2 - $anchor_x) + abs($y - $anchor_y)}]
                    if {$best < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                        set best_place [list $x $y $orientation]
                    }
                }
                incr index
            }
            if {$best < 0} {
                return {}
            }
            lassign [lindex $spans $best] y orientation left right step
            lassign $best_place x
            set pieces {}
            if {$x > $left} {
                lappend pieces [list $y $orientation $left $x $step]
            }
            if {$right > $x + $width} {
                lappend pieces [list $y $orientation [expr {$x + $width}] $right $step]
            }
            set spans [lreplace $spans $best $best {*}$pieces]
            return $best_place
        }

        # One cluster, tied off as at placement: every input tied low, eight to a tie cell
        proc topup_add_cluster {name masters} {
            set block [ord::get_db_block]
            set vdd [$block findNet VDD]
            set vss [$block findNet VSS]
            set group {}
            set low_net ""
            set low_loads 8
            foreach {master_name count} $masters {
                set master [[ord::get_db] findMaster $master_name]
                for {set k 0} {$k < $count} {incr k} {
                    set inst [odb::dbInst_create $block $master "spare_${name}_[llength $group]"]
                    lappend group $inst
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                            continue
                        }
                        if {$low_loads == 8} {
                            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "spare_${name}_[llength $group]"]
                            lappend group $tie
                            set low_net [odb::dbNet_create $block "[$tie getName]_net"]
                            [$tie findITerm L_LO] connect $low_net
                            set low_loads 0
                        }
                        [$inst findITerm [$mterm getName]] connect $low_net
                        incr low_loads
                    }
                }
            }
            foreach inst $group {
                [$inst findITerm VDD] connect $vdd
                [$inst findITerm VSS] connect $vss
                $inst setDoNotTouch 1
            }
            return $group
        }

        # Clusters for every region under its share
        # Each cluster is anchored in the widest free span left in the region, nearest its centre,
        # and its cells take the free sites nearest that anchor, so that the legalizer moves nothing.
        set topup_floor 1.9
        set topup_share 2.0
        foreach {region box} $topup_regions {
            set cells [dict get $topup_cells $region]
            set spares [dict get $topup_spares $region]
            set share_before [expr {$cells > 0 ? 100.0 * $spares / $cells : 0.0}]
            set added 0
            if {$cells > 0 && $share_before < $topup_floor} {
                lassign $box left bottom right top
                set centre_x [expr {($left + $right) / 2}]
                set centre_y [expr {($bottom + $top) / 2}]
                set spans [topup_free_spans $box]
                set tag [string map {- _} $region]
                set index 0
                while {100.0 * $spares / $cells < $topup_share} {
                    while {[$block findInst spare_topup_${tag}_${index}_0] ne "NULL"} {
                        incr index
                    }
                    set anchor {}
                    set widest 0
                    set nearest 0
                    foreach span $spans {
                        lassign $span y orientation span_left span_right
                        set width [expr {$span_right - $span_left}]
                        set distance [expr {abs(($span_left + $span_right) / 2 - $centre_x) + abs($y - $centre_y)}]
                        if {$width > $widest || ($width == $widest && $distance < $nearest)} {
                            set widest $width
                            set nearest $distance
                            set anchor [list [expr {($span_left + $span_right) / 2}] $y]
                        }
                    }
                    if {$anchor eq ""} {
                        error "Spare top-up: region $region has no free row left."
                    }
                    set group [topup_add_cluster topup_${tag}_$index $topup_cluster]
                    foreach inst $group {
                        set master [$inst getMaster]
                        set place [topup_take spans [$master getWidth] {*}$anchor]
                        if {$place eq ""} {
                            error "Spare top-up: region $region has no free site for [$inst getName]."
                        }
                        lassign $place x y orientation
                        $inst setOrient $orientation
                        $inst setLocation $x $y
                        $inst setPlacementStatus PLACED
                        if {[topup_region_of $inst] ne $region} {
                            error "Spare top-up: [$inst getName] fell outside region $region."
                        }
                        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
                        set cells [expr {$cells + $area}]
                        if {![regexp {^sg13g2_tie} [$master getName]]} {
                            set spares [expr {$spares + $area}]
                        }
                    }
                    incr added
                    incr index
                }
            }
            puts [format "Spare top-up: %-10s %5.2f%% before, %d clusters added, %5.2f%% after" \
                $region $share_before $added [expr {$cells > 0 ? 100.0 * $spares / $cells : 0.0}]]
        }

        global_connect
        unset occupied

        # Write clock trees and far gates' trees beside their registers (flow/clock_rebuild.tcl)
        source $::env(FLOW_HOOKS)/clock_rebuild.tcl
        set rebuilt_gates {u_merge/g_write[0].u_write_gate/u_icg u_merge/g_write[1].u_write_gate/u_icg}
        foreach gate [clock_rebuild_far_gates $clock_rebuild_repeater_um] {
            if {$gate ni $rebuilt_gates} {
                lappend rebuilt_gates $gate
            }
        }
        set clock_median [clock_rebuild_median clk]
        foreach gate $rebuilt_gates {
            clock_rebuild_tree $gate clk $clock_median
        }

        # Hold buffers that the routed timing no longer needs
        # The tree stage and global route of route_21 left 2,006 sg13g2_dlygate4sd3_1 hold buffers
        # (32,760 um2, 2.0% of the cell area), repaired on estimated wires and, at the tree stage, to a
        # margin of 0.05 ns and 0.2 ns more at the scan inputs. On that database with sign-off's scale of
        # capacitance, 1,017 of them had a hold slack through them that exceeded their own delay by
        # 0.08 ns at both corners, and route_21's ECO, which kept them all, took the outline's
        # utilization to 54.10% against its bound of 54%. A buffer is taken out, its loads joined to its
        # input net, where at both corners the hold slack through it less its delay is at least the hold
        # margin and a guard for the joined net, and the joined driver keeps at most eight loads. The
        # buffers are taken in order of hold slack, with the timing brought up to date after each, until
        # the utilization is down to its target; the hold repair below mends what is left.
        proc eco_utilization {} {
            set block [ord::get_db_block]
            set dbu [$block getDbUnitsPerMicron]
            set core [$block getCoreArea]
            set area 0.0
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                    continue
                }
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
            expr {100.0 * $area / (double([$core dx]) * [$core dy])}
        }
        proc eco_loads {net} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            return $loads
        }
        proc eco_recover_hold_buffers {target margin guard} {
            global extra_nets
            set block [ord::get_db_block]
            set candidates {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1" || ![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
                    continue
                }
                set pin [sta::find_pin [string map {\\[ [ \\] ]} [$inst getName]]/X]
                if {$pin eq "NULL" || $pin eq ""} {
                    continue
                }
                set slack [get_property $pin slack_min]
                if {[string is double -strict $slack] && $slack >= $margin + $guard + 0.2} {
                    lappend candidates [list $inst $slack]
                }
            }
            set removed 0
            set before [eco_utilization]
            foreach candidate [lsort -real -decreasing -index 1 $candidates] {
                if {[eco_utilization] <= $target} {
                    break
                }
                set inst [lindex $candidate 0]
                set name [string map {\\[ [ \\] ]} [$inst getName]]
                set in_net [[$inst findITerm A] getNet]
                set out_net [[$inst findITerm X] getNet]
                if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net getSigType] ne "SIGNAL"} {
                    continue
                }
                set out_loads [eco_loads $out_net]
                set joined [expr {[llength [eco_loads $in_net]] - 1 + [llength $out_loads]}]
                foreach iterm [concat [eco_loads $in_net] $out_loads] {
                    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                        incr joined -1
                    }
                }
                if {$joined > 8 || [llength [$out_net getBTerms]] > 0} {
                    continue
                }
                set keep 1
                foreach corner {slow fast} {
                    set path [lindex [find_timing_paths -path_delay min -through [sta::find_pin $name/X] -corner $corner] 0]
                    if {$path eq ""} {
                        set keep 0
                        break
                    }
                    set in_arrival ""
                    set out_arrival ""
                    foreach point [get_property $path points] {
                        set pin_name [get_full_name [get_property $point pin]]
                        if {$pin_name eq "$name/A"} {
                            set in_arrival [get_property $point arrival]
                        } elseif {$pin_name eq "$name/X"} {
                            set out_arrival [get_property $point arrival]
                        }
                    }
                    if {$in_arrival eq "" || $out_arrival eq "" ||
                        [get_property $path slack] - ($out_arrival - $in_arrival) < $margin + $guard} {
                        set keep 0
                        break
                    }
                }
                if {!$keep} {
                    continue
                }
                foreach iterm $out_loads {
                    $iterm disconnect
                    $iterm connect $in_net
                }
                [$inst findITerm A] disconnect
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out_net
                lappend extra_nets [$in_net getName]
                incr removed
            }
            puts [format "ECO: %d of %d hold buffers with slack to spare taken out; utilization %.2f%% -> %.2f%%" \
                $removed [llength $candidates] $before [eco_utilization]]
        }
        eco_recover_hold_buffers $eco_utilization_target $eco_hold_margin 0.05

        # A Metal2 notch that sign-off's deck marked and the router did not (signoff_6, M2.b at
        # (2151.84, 1783.49) um): the net's wire has a 5 nm jog beside a via, so the net is routed again.
        lappend extra_nets u_equalizer/_11854_

    }

    # Slew and capacitance by sizing
    # repair_design here buffers against nets that have no parasitics yet: the nets that it makes are
    # not in the extraction, so it reads them at no wire (EST-0027), and it counts antenna diodes as
    # fanout, which sign-off does not. In eco_3 on route_20 it put a sg13g2_buf_1 on a 235 fF net
    # (fanout11326 in u_correlator, 1.18 ns of delay), and setup went from -0.26 to -1.17 ns. Each
    # driver of a net over its slew or capacitance limit, at either corner, is sized up instead, one
    # drive strength a round, so that every wire keeps its extraction. A driver that has no larger
    # size (sg13g2_nand3_1 and sg13g2_a221oi_1 in u_framebuf on route_20) gets a sg13g2_buf_4 beside
    # it, which takes over the net's loads and so drives the long wire; its input net is a few
    # microns long.
    # The next drive strength of a cell's family that the flow may use, or none
    proc eco_next_size {master} {
        if {[regexp {^(.*)_([0-9]+)$} $master -> family size]} {
            foreach candidate [lsort -integer -unique [lmap cell [get_lib_cells -quiet ${family}_*] {
                    regsub {^.*_} [get_name $cell] ""}]] {
                if {$candidate > $size && [lsearch -exact $::env(DONT_USE_CELLS) ${family}_$candidate] < 0} {
                    return ${family}_$candidate
                }
            }
        }
        return ""
    }

    # Register clock pins over the clock slew limit
    # Sign-off holds every register clock pin to 150 ps at the typical corner. In signoff_8, on
    # eco_6's database, six pins read 196 ps: two buffers that the tree stage's balance put at the
    # centre of registers up to 600 um apart (clock_balance_299953, a sg13g2_buf_2 for three of
    # them). Their slew at the slow scene was 0.32 to 0.33 ns, where every other register clock pin
    # read 0.133 ns or less. The driver of each register clock net over the limit at either scene
    # is sized up, one size a round. SRAM clock pins are left to their own chain.
    proc eco_clock_slew_pins {limit} {
        set pins {}
        foreach pin [all_registers -clock_pins] {
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $limit} {
                lappend pins $pin
            }
        }
        return $pins
    }
    # A driver with no larger size has its net split instead: the register clock pins over 0.8 of
    # the limit that lie within 150 um of the one furthest from the driver go to a sg13g2_buf_8 at
    # their centre, and the rest of the net stays. On eco_20 the tree builder's leaf clkbuf_3_7__f_u_merge/g_write[1].low_clock, a
    # sg13g2_buf_16, stood 430 um from its three registers, which read 178 ps at typ in every
    # round. A split buffer is not split again, since that would only add a stage. The timer reads
    # the new net at no wire and the old one with its extracted wire until the round's route, so a
    # net is split once a round.
    proc eco_clock_split {inst limit} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        if {[string match *eco_clock_* [$inst getName]]} {
            return 0
        }
        set net [clock_skew_output $inst]
        lassign [$inst getLocation] driver_x driver_y
        set over {}
        set furthest 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || ![$master isSequential]} {
                continue
            }
            set slew [get_property [clock_skew_sta_pin $iterm] slew_max]
            if {[string is double -strict $slew] && $slew > 0.8 * $limit} {
                lassign [$iterm getAvgXY] found pin_x pin_y
                lappend over [list $iterm $pin_x $pin_y]
                set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
                if {$distance >= $furthest} {
                    set furthest $distance
                    set far_x $pin_x
                    set far_y $pin_y
                }
            }
        }
        set far {}
        set x 0.0
        set y 0.0
        foreach entry $over {
            lassign $entry iterm pin_x pin_y
            if {abs($pin_x - $far_x) + abs($pin_y - $far_y) <= 150 * $dbu} {
                lappend far [clock_skew_sta_pin $iterm]
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
            }
        }
        if {![llength $far]} {
            return 0
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far \
            -location [list [expr {$x / [llength $far] / $dbu}] [expr {$y / [llength $far] / $dbu}]] \
            -buffer_name eco_clock_$::eco_clock_split_count -net_name eco_clock_net_$::eco_clock_split_count
        # insert_buffer may add a suffix to the names, so the new net is found from a pin.
        set new_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
        $new_net setSigType CLOCK
        puts "ECO clock slew: [$inst getName] has no larger size; [[clock_skew_driver $new_net] getName] takes its [llength $far] register clock pins over [expr {0.8 * $limit}] ns"
        incr ::eco_clock_split_count
        return 1
    }
    proc eco_clock_slew {limit rounds} {
        set sized 0
        set split [dict create]
        for {set round 1} {$round <= $rounds} {incr round} {
            set drivers [dict create]
            foreach pin [eco_clock_slew_pins $limit] {
                foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                    }
                }
            }
            puts "ECO clock slew round $round: [dict size $drivers] drivers of register clock pins over $limit ns"
            set changed 0
            foreach inst [dict values $drivers] {
                set master [[$inst getMaster] getName]
                set next [eco_next_size $master]
                if {$next eq ""} {
                    if {![dict exists $split [$inst getName]] && [eco_clock_split $inst $limit]} {
                        dict set split [$inst getName] 1
                        incr changed
                    } else {
                        puts "ECO clock slew: [$inst getName] ($master) has no larger size; left"
                    }
                    continue
                }
                replace_cell [get_cells [$inst getName]] $next
                puts "ECO clock slew: [$inst getName] $master -> $next"
                incr sized
                incr changed
            }
            if {!$changed} {
                break
            }
        }
        puts "ECO clock slew: $sized drivers sized up, [dict size $split] nets split, [llength [eco_clock_slew_pins $limit]] pins over $limit ns left"
    }

    proc eco_violators {} {
        set pins {}
        set section ""
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -digits 4
        set report [sta::redirect_string_end]
        foreach line [split $report "\n"] {
            if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
                continue
            }
            if {$section in {slew capacitance} && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            }
        }
        return $pins
    }
    proc eco_size_up {rounds} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set sized 0
        set buffered 0
        # A driver's own net keeps its extracted wire until it is routed again, so the timer still reads
        # the long wire behind a new buffer; such a driver is not buffered twice.
        set buffered_drivers [dict create]
        for {set round 1} {$round <= $rounds} {incr round} {
            set violators [eco_violators]
            set drivers [dict create]
            foreach name $violators {
                set sta_net ""
                if {[string first / $name] < 0} {
                    set bterm [$block findBTerm $name]
                    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
                } else {
                    set pins [get_pins -quiet $name]
                    if {![llength $pins]} {
                        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
                    }
                    if {[llength $pins] != 1} {
                        error "ECO sizing: pin $name is not found once"
                    }
                    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
                    set sta_net [get_nets -of_objects [lindex $pins 0]]
                }
                # The clock tree is left to its own stages.
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        dict set drivers [[$iterm getInst] getName] [list [$iterm getInst] $sta_net]
                    }
                }
            }
            puts "ECO sizing round $round: [llength $violators] pins over a limit, [dict size $drivers] drivers"
            if {![dict size $drivers]} {
                break
            }
            set changed 0
            foreach entry [dict values $drivers] {
                lassign $entry inst sta_net
                set master [[$inst getMaster] getName]
                set next [eco_next_size $master]
                if {$next ne ""} {
                    replace_cell [get_cells [$inst getName]] $next
                    incr sized
                    incr changed
                    continue
                }
                if {[dict exists $buffered_drivers [$inst getName]]} {
                    continue
                }
                if {[string match eco_slew_* [$inst getName]] || $sta_net eq ""} {
                    puts "ECO sizing: [$inst getName] ($master) has no larger size; left"
                    continue
                }
                set loads [get_pins -of_objects $sta_net -filter "direction == input"]
                lassign [$inst getLocation] x y
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name eco_slew_$buffered -net_name eco_slew_net_$buffered
                puts "ECO sizing: [$inst getName] ($master) has no larger size; eco_slew_$buffered takes its [llength $loads] loads"
                dict set buffered_drivers [$inst getName] 1
                incr buffered
                incr changed
            }
            if {!$changed} {
                break
            }
        }
        puts "ECO sizing: $sized drivers sized up, $buffered buffers, [llength [eco_violators]] pins over a limit left (the inputs of new buffers read their driver's old wire until it is routed again)"
    }
    # Setup paths through a driver that has no larger size
    # The sizing-only repair below cannot mend a stage whose driver is already the largest of its
    # family. In signoff_13 the one endpoint within 0.1 ns, u_merge/aligned_copy[30] at +0.0017 ns on
    # eco_18 (-0.001 ns after the respin), ended on a sg13g2_o21ai_1 that drove 121.5 fF of wire:
    # 1.54 ns of delay and a slew of 1.83 ns at the flop, whose setup time then read 0.665 ns. Before
    # the ECO's route the same path read +0.176 ns after sizing (a probe of this step on route_28),
    # so the step looks further than the setup margin: on the worst path of each endpoint within
    # the window, a driver with no larger size whose own stage takes more than min_delay gets a
    # sg13g2_buf_4 beside it, which takes over the net's loads and so drives the long wire, as for
    # slew above. The timer reads the buffer's new net at no wire until it is routed, so the gain
    # shows in the round's extraction after its route.
    # A delay cell's own delay does not follow its load, so a buffer behind one only adds to the
    # path: in the first ECO of route_29 the second round buffered five of the hold buffers that the
    # first round had put on a path at +0.161 ns, which then read -0.087 ns. Delay cells are left, as
    # is a driver whose net already drives only a buffer of this step.
    proc eco_setup_buffered {net} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {![string match eco_setup_* [[$iterm getInst] getName]]} {
                    return 0
                }
                incr loads
            }
        }
        return [expr {$loads > 0}]
    }
    proc eco_setup_buffers {window min_delay limit} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set drivers [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $window] {
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                set iterm [sta::sta_to_db_pin $pin]
                if {$previous ne "" && $iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal] &&
                    $arrival - $previous > $min_delay} {
                    set inst [$iterm getInst]
                    set net [$iterm getNet]
                    set master [[$inst getMaster] getName]
                    if {![[$inst getMaster] isBlock] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" &&
                        [llength [$net getBTerms]] == 0 && [eco_next_size $master] eq "" &&
                        ![string match sg13g2_dlygate* $master] && ![eco_setup_buffered $net] &&
                        ![string match eco_setup_* [$inst getName]] &&
                        ![string match eco_slew_* [$inst getName]] &&
                        ![dict exists $drivers [$inst getName]]} {
                        dict set drivers [$inst getName] [list $inst $pin [expr {$arrival - $previous}] \
                            [get_property $path slack]]
                    }
                }
                set previous $arrival
            }
        }
        set buffered 0
        foreach name [dict keys $drivers] {
            if {$buffered >= $limit} {
                break
            }
            lassign [dict get $drivers $name] inst pin delay slack
            set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {![llength $loads]} {
                continue
            }
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_setup_$::eco_setup_count -net_name eco_setup_net_$::eco_setup_count
            puts [format "ECO setup: %s (%s) takes %.3f ns on a path at %.3f ns; eco_setup_%d takes its %d loads" \
                $name [[$inst getMaster] getName] $delay $slack $::eco_setup_count [llength $loads]]
            incr ::eco_setup_count
            incr buffered
        }
        puts "ECO setup: $buffered drivers without a larger size buffered on paths under $window ns"
    }

    # insert_buffer needs the placer to have legalized once in this session.
    detailed_placement

    # SRAM clock lead (flow/clock_skew.tcl): where an SRAM clock leads the registers in its pin
    # band by less than the plan's 0.25 ns at slow, the buffers that serve that clock alone are
    # taken out, nearest the pin first. On eco_12, u_fb[6] led by 0.199 ns, and taking out its two
    # chain buffers gave 0.424 ns on a routed probe. The changed nets get no lumped load, since a
    # net once given one would read with no wire after its route (see flow/clock_skew.tcl). The
    # prediction leaves out the longer wire that the moved pin then has to the chain, so the step
    # aims 0.1 ns past the lead.
    if {$eco_round == 1} {
        lappend extra_nets {*}[clock_skew_sram_lead clk slow $eco_sram_lead 0.1]
    }
    eco_clock_slew $eco_clock_slew_limit 3
    eco_size_up 3

    # Setup by sizing and pin swaps only, for the same reason: a buffer's new net would be read at
    # no wire.
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence sizeup,swap -verbose
    eco_setup_buffers [expr {$eco_setup_margin + 0.3}] 0.6 50
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose

    # Only the cells that the repair added or changed may move.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement

    # Scan links left by the hold repair
    # repair_timing -hold can stop with endpoints under the margin (RSZ-0064, 134 scan links at
    # global route in route_20). A scan link left so gets delay cells in front of its SCD pin, one at
    # a time and up to four, because the shift path has most of the cycle to spare; route_21's
    # global route left such a link at -0.917 ns, more than one cell gives. The placer must have
    # legalized once in this session before insert_buffer, or the insertion crashes in the legalizer.
    set links {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $eco_hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] eq "SCD"} {
            lappend links [get_full_name $pin]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set delayed 0
    set delayed_links 0
    foreach name $links {
        for {set cell 0} {$cell < 4} {incr cell} {
            set pin [get_pins $name]
            set hold_path [lindex [find_timing_paths -path_delay min -to $pin] 0]
            set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
            if {$hold_path eq "" || [get_property $hold_path slack] >= $eco_hold_margin ||
                $setup_path eq "" || [get_property $setup_path slack] < 2.0} {
                break
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed
            foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend changed [$iterm getInst]
                }
            }
            incr delayed
            if {$cell == 0} {
                incr delayed_links
            }
        }
    }
    puts "ECO: $delayed_links scan links given $delayed delay cells"
    if {$delayed} {
        detailed_placement
        report_worst_slack -min
    }

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]] &&
            [lsearch -exact $changed $inst] < 0} {
            lappend changed $inst
        }
    }
    puts "ECO: [llength $changed] cells added, resized or moved"
    if {[llength $changed] == 0} {
        puts "ECO: nothing to repair"
    }

    # The wires of every net on a changed cell are removed, so that global and detailed routing
    # connect them again.
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach name $extra_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    puts "ECO: [dict size $nets] nets on changed cells, scan links, joined hold nets and the marked net"

    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    detailed_route {*}$route_args

    # Antenna repair as the flow's detailed-route stage makes it: one round, then more while the
    # routed nets still break the rule, up to MAX_REPAIR_ANTENNAS_ITER_DRT rounds in all. In eco_6
    # on route_21, one round left u_merge/new_half[32] at a Metal3 ratio of 363 against 200.
    set antenna_rounds 1
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # The rebuilt clock nets are routed now and read from the extraction, without their lumped loads.
    if {[info exists clock_rebuild_cells]} {
        clock_rebuild_unload
    }
    extract [expr {$eco_round == 1 ? "6_eco_out" : "6_eco_out$eco_round"}]
    puts "ECO: after"
    report_check_types -max_slew -max_capacitance -max_fanout
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    set round_slew [expr {[llength [eco_violators]] + [llength [eco_clock_slew_pins $eco_clock_slew_limit]]}]
    set round_setup [sta::worst_slack -max]
    set round_hold [sta::worst_slack -min]
    puts [format "ECO: round %d leaves %d pins over a slew, clock slew or capacitance limit, setup %.3f ns, hold %.3f ns, %d antenna nets" \
        $eco_round $round_slew $round_setup $round_hold $antenna_nets]
    if {$round_slew == 0 && $round_setup >= $eco_setup_floor && $round_hold >= 0 && $antenna_nets == 0} {
        break
    }
}
puts "ECO: utilization [format %.2f [eco_utilization]]%"


orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The constraints are the input's: the session's own carry the lumped loads of the rebuilt clock
# nets (flow/clock_rebuild.tcl).
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Clock arrivals at one corner, read in a session of its own
# Run by flow/clock_skew.tcl from the timing ECO, or alone:
#   env ARRIVALS_DB=x.odb ARRIVALS_SDC=x.sdc ARRIVALS_SPEF=x.spef ARRIVALS_VIEWS="a.lib b.lib" \
#       ARRIVALS_OUT=arrivals.txt openroad -exit -no_init flow/clock_arrivals.tcl
# Writes one line for each clock pin of a register, SRAM or clock gate and each input of a clock
# buffer, delay cell or inverter on the clk tree: the pin's name (instance name without the
# database's escapes, a slash, the pin) and its arrival in ns, midway between early and late, as
# scripts/clock_report.tcl counts it.
#
# The timing ECO cannot read these arrivals itself once it has given a net a lumped load: OpenSTA
# lets a net's set_load stand in place of its parasitics, even after the net is extracted again.

foreach name {ARRIVALS_DB ARRIVALS_SDC ARRIVALS_SPEF ARRIVALS_VIEWS ARRIVALS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_arrivals: $name is not set"
    }
}
foreach path [concat $::env(ARRIVALS_VIEWS) [list $::env(ARRIVALS_DB) $::env(ARRIVALS_SDC) $::env(ARRIVALS_SPEF)]] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "clock_arrivals: $path is missing or empty"
    }
}
set started [clock seconds]
foreach view $::env(ARRIVALS_VIEWS) {
    read_liberty $view
}
read_db $::env(ARRIVALS_DB)
read_spef $::env(ARRIVALS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]
sta::find_timing

proc clock_arrivals_latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set block [ord::get_db_block]
set bterm [$block findBTerm clk]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_arrivals: no connected port clk"
}
set out [open $::env(ARRIVALS_OUT).tmp w]
set written 0
set missing 0
set pending [list [$bterm getNet]]
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$load getMTerm] getName]
        set name [string map {\\ {}} [$inst getName]]/$pin_name
        set next 0
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set next 1
        } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin_name eq "CLK"} {
            set next 1
        } elseif {!([[$inst getMaster] isBlock] || ([regexp {^sg13g2_s?df} $master] && $pin_name eq "CLK"))} {
            continue
        }
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set value [clock_arrivals_latency [sta::find_pin [string map {\\[ [ \\] ]} [$inst getName]]/$pin_name]]
        if {$value eq ""} {
            incr missing
        } else {
            puts $out "$name $value"
            incr written
        }
        if {$next} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
        }
    }
}
close $out
if {$written == 0} {
    error "clock_arrivals: no clock pin has an arrival"
}
file rename -force $::env(ARRIVALS_OUT).tmp $::env(ARRIVALS_OUT)
puts "clock_arrivals: $written pins written, $missing without an arrival, [expr {[clock seconds] - $started}] s"

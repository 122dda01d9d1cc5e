# Repair buffer chains
# The setup repair runs with buffer removal off (flow/config.mk says why). Its rebuffer move then
# isolates the less critical load of a net behind a new buffer in each round, and cannot take the
# earlier buffers out again, so the same net collects a chain of sg13g2_buf_1 cells, one load
# each. route_16's tree-stage repair left six such chains of 16 to 21 buffers in u_merge; after
# legalization one of them (about 2.3 ns) lay on the worst path, u_merge/probe_key to
# u_merge/order_last (-0.574 ns in a plain STA of 4_1_cts.odb), and at global route on the
# -1.086 ns path. A chain is a run of the repair's buffers in which every buffer but the last
# drives only the next one. Chains of min_length or more are removed whole.
proc remove_repair_chains {min_length} {
    set block [ord::get_db_block]
    set buffers [dict create]
    foreach inst [$block getInsts] {
        if {[string match *rebuffer* [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            dict set buffers [$inst getName] $inst
        }
    }
    set doomed {}
    set lengths {}
    dict for {name inst} $buffers {
        # A chain starts at a buffer whose driver is not a chained repair buffer.
        set driver ""
        set in_net [[$inst findITerm A] getNet]
        foreach iterm [$in_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {[dict exists $buffers $driver]} {
            set drives_one 1
            foreach iterm [[[[dict get $buffers $driver] findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                    set drives_one 0
                }
            }
            if {$drives_one} {
                continue
            }
        }
        set chain [list $name]
        set current $inst
        while {1} {
            set loads {}
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] != 1 || ![dict exists $buffers [[lindex $loads 0] getName]]} {
                break
            }
            set current [lindex $loads 0]
            lappend chain [$current getName]
        }
        if {[llength $chain] >= $min_length} {
            lappend doomed {*}$chain
            lappend lengths [llength $chain]
        }
    }
    puts "Repair chains: [llength $lengths] chains of $min_length or more buffers ([lsort -integer -decreasing $lengths]), [llength $doomed] buffers removed"
    # remove_buffers without names would strip every buffer, the clock tree's too.
    if {[llength $doomed] > 0} {
        remove_buffers {*}$doomed
    }
    return [llength $doomed]
}

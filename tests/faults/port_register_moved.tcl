# Deliberate test bug: the register behind tfm_rsp_ready is moved 400 um south of its pin

set db_file build/flow/results/ihp-sg13g2/ceq_top/base/3_place.odb
if {[info exists ::env(PORT_DB)]} {
    set db_file $::env(PORT_DB)
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Back from the port through its buffers to the register
set net [[$block findBTerm tfm_rsp_ready] getNet]
set register ""
while {$register eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "tfm_rsp_ready has no register behind it"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
lassign [$register getLocation] x y
$register setLocation $x [expr {$y - 400 * $dbu}]
write_db $db_file

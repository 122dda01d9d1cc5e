# Deliberate test bug: multiplexer 5 of the average comparator's threshold select is removed

set db_file build/flow/results/ihp-sg13g2/ceq_top/eco/6_final.odb
if {[info exists ::env(RESPIN_DB)]} {
    set db_file $::env(RESPIN_DB)
}
read_db $db_file
set block [ord::get_db_block]

set inst [$block findInst {u_merge/g_average_threshold\[5\].u_select}]
if {$inst eq "NULL"} {
    error "the database has no threshold select multiplexer 5"
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
write_db $db_file

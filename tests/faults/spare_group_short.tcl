# Deliberate test bug: two MUX2 of the merge comparator's spare group are removed

set db_file build/flow/results/ihp-sg13g2/ceq_top/base/3_place.odb
if {[info exists ::env(SPARE_DB)]} {
    set db_file $::env(SPARE_DB)
}
read_db $db_file
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
    if {$removed < 2 && [string match spare_u_merge_comparator_* [$inst getName]] &&
        [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed < 2} {
    error "the merge comparator group has fewer than two MUX2"
}
write_db $db_file

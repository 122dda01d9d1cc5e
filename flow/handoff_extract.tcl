# Parasitics of a routed database at one corner

foreach name {HANDOFF_DB HANDOFF_CORNER HANDOFF_RULES HANDOFF_RC HANDOFF_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff: $name is not set"
    }
}
foreach {path what} [list $::env(HANDOFF_DB) database $::env(HANDOFF_RULES) "extraction rules"] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "handoff: $what $path is missing or empty"
    }
}
lassign $::env(HANDOFF_RC) resistance capacitance
if {![string is double -strict $resistance] || ![string is double -strict $capacitance]} {
    error "handoff: HANDOFF_RC '$::env(HANDOFF_RC)' is not a resistance and a capacitance factor"
}
set started [clock seconds]

read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
write_spef $::env(HANDOFF_SPEF)

if {![file isfile $::env(HANDOFF_SPEF)] || [file size $::env(HANDOFF_SPEF)] == 0} {
    error "handoff: no parasitics written to $::env(HANDOFF_SPEF)"
}
puts "handoff: $::env(HANDOFF_CORNER) parasitics, R x$resistance, C x$capacitance, in [expr {[clock seconds] - $started}] s"

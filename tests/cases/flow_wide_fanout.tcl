# ==============================================================================
# flow_wide_fanout.tcl    Bad fanout: a search register feeding 30 flops
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(GOOD_DEF)

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_search.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set source [[[lindex $flops 0] findITerm QN] getNet]
foreach inst [lrange $flops 1 30] {
    set pin [$inst findITerm D]
    $pin disconnect
    $pin connect $source
}
write_def $::env(BAD_DEF)

# ==============================================================================
# flow_broken_chain.tcl    Bad scan: one chain cut at a flop
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(GOOD_DEF)

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
write_def $::env(BAD_DEF)

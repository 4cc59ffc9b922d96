# ==============================================================================
# flow_far_stage.tcl    Bad stage balance: stage 8 moved to a far corner
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match u_update.s8_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setLocation [$core xMin] [expr {[$core yMax] - 2000}]
    }
}
write_def $::env(BAD_DEF)

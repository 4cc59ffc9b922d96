# ==============================================================================
# flow_slvt_heavy.tcl    Bad threshold mix: every RVT cell made SLVT
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(GOOD_DEF)

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} { $inst swapMaster [$db findMaster ${stem}SL] }
}
write_def $::env(BAD_DEF)

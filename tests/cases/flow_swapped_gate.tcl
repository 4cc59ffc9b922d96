# ==============================================================================
# flow_swapped_gate.tcl    Bad netlist: one AND gate turned into an OR
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(GOOD_DEF)

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^AND2x2_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> threshold]} {
        $inst swapMaster [$db findMaster OR2x2_ASAP7_75t_$threshold]
        break
    }
}
write_def $::env(BAD_DEF)

# ==============================================================================
# equiv_netlist.tcl    Placed netlist without scan outputs, for eqcheck
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PLACED_DEF)

# The reference has no scan outputs: the chains are stitched in layout.
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells $::env(TAP_CELL) $::env(EQUIV_NETLIST)

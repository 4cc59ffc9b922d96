# ==============================================================================
# flow_open_supply.tcl    Bad supply: one flop's VDD pin left open
# ==============================================================================

read_db $::env(GOOD_BUILD)/scan_swap.odb

# Without the connection rules, the global connection of the next stage cannot mend the pin.
clear_global_connect
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $::env(CASE_BUILD)/scan_swap.odb

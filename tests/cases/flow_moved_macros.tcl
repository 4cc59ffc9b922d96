# ==============================================================================
# flow_moved_macros.tcl    Bad macros: one overlapping, one off grid, one outside
# ==============================================================================

read_db $::env(GOOD_BUILD)/scan_swap.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc move {name dx dy} {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
    $inst setPlacementStatus FIRM
}

# Window SRAM 1 onto window SRAM 0, a history bank 0.1 um west, the top input buffer one grid step above the core
lassign [[$block findInst u_window.u_win0.u_ram] getLocation] x0
lassign [[$block findInst u_window.u_win1.u_ram] getLocation] x1
move u_window.u_win1.u_ram [expr {($x0 - $x1) / double($dbu)}] 0
move u_history.u_bank3.u_ram -0.1 0
move u_input.u_buf0.u_ram 0 2.16

write_db $::env(CASE_BUILD)/scan_swap.odb

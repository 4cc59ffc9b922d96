# ==============================================================================
# flow_flipped_buffer.tcl    Bad floorplan: an input buffer turned west
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(GOOD_DEF)

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_input*u_buf0* [$inst getName]]} {
        set origin [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$origin
    }
}
write_def $::env(BAD_DEF)

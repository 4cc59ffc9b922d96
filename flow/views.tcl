# ==============================================================================
# views.tcl    Abstract, netlist, parasitics, constraints and timing models
# ==============================================================================

source flow/common.tcl
set views $build/views
file mkdir $views
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# With several corners loaded, every model takes the slow corner's clock to output, so each corner has a session of
# its own (VIEW_CORNER).
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
    set name   $::env(VIEW_CORNER)
    set corner [dict get $view_corners $name]
    read_timing_views [list $corner]
    read_db $build/final.odb
    read_sdc $views/tnr_model.sdc
    read_spef $views/tnr_$name.spef
    write_timing_model -library_name tnr_$name -cell_name $::env(TOP) $views/tnr_$name.lib
    exit
}

# ------------------------------------------------------------------------------
# Constraints of another mode
# ------------------------------------------------------------------------------

# A session holds the constraints of one mode, so every other mode (VIEW_MODE, read from FLOW_SDC) is written in
# a session of its own. Its port budgets then count from the register that its own clocks pick.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
    open_stage final 1 slow
    set_propagated_clock [all_clocks]
    write_sdc $views/tnr_$::env(VIEW_MODE).sdc
    exit
}

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

open_stage final 1 slow
set_propagated_clock [all_clocks]
write_abstract_lef $views/tnr.lef
write_verilog $views/tnr.v

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The models are written from a copy without the input drivers: a driving cell on the clock port would be counted
# into every arc of the model.
write_sdc $views/tnr_func.sdc
set source [open $views/tnr_func.sdc]
set model  [open $views/tnr_model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match {set_driving_cell *} $line]} { puts $model $line }
}
close $source
close $model

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so the three corners' files hold the same values.
extract_parasitics -ext_model_file $::env(KIT_RCX)
dict for {name corner} $view_corners { write_spef $views/tnr_$name.spef }

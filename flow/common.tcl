# ==============================================================================
# common.tcl    Settings and loading common to the layout stages
# ==============================================================================

set_thread_count $::env(THREADS)
set build $::env(BUILD)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set start_utilization 0.53
set aspect_ratio      1.5
set core_margin       2.16
set macro_halo        2.16
set row_min_width     5.4
set south_strip       10.8
set west_channel      19.44
set window_channel    17.28
set history_channel   19.44
set channel_density   0.6

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width        0.018
set core_strap_pitch  {M5 5.4 M6 5.4 M7 10.8}
set macro_strap_pitch {M5 2.16 M6 2.7}
set strap_width       {M5 0.12 M6 0.288 M7 0.544}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set tap_distance      25
set place_density     0.62
set scan_chains       16
set apb_scan_chain    15
set max_fanout        24
set slvt_cells        *_ASAP7_75t_SL
set slvt_margin       20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

# Standard cells first: the first Liberty file sets the units, and the SRAM views are in ns and pF.
proc read_timing_views {} {
    foreach lib [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS)] { read_liberty $lib }
}

proc open_stage {name {constrained 1}} {
    read_timing_views
    read_db $::build/$name.odb
    if {$constrained} { read_sdc $::env(FLOW_SDC) }
    source $::env(KIT_RC)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

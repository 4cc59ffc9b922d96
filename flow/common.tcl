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
set macro_gap         2.16
set macro_grid        {0.432 2.16}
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
# Clock tree and repair
# ------------------------------------------------------------------------------

set sram_clock_pin    clk
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew    40
set setup_margin      10

# Sign-off times each corner in a session of its own and read the input port paths up to 7 ps worse than the
# repair's two-corner view, so hold is repaired to 12 ps.
set hold_margin       12
set eco_rounds        3

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set bottom_layer      M2
set top_layer         M7
set filler_cells      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

set corner_libs       {slow CELL_LIBS_SLOW typical CELL_LIBS_TYPICAL fast CELL_LIBS_FAST}
set timing_corners    {slow fast}
set view_corners      {SS slow TT typical FF fast}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

# Standard cells first: the first Liberty file sets the units, and the SRAM views are in ns and pF. Up to detailed
# placement only SS is read; from the clock tree on, slow and fast are timed together, the SRAMs' one view in both.
proc read_timing_views {{corners {}}} {
    if {$corners eq ""} {
        foreach lib [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS)] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        set cell_libs $::env([dict get $::corner_libs $corner])
        foreach lib [concat $cell_libs $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
    }
}

proc open_stage {name {constrained 1} {corners {}}} {
    read_timing_views $corners
    read_db $::build/$name.odb
    if {$constrained} { read_constraints }
    source $::env(KIT_RC)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# ------------------------------------------------------------------------------
# Guards
# ------------------------------------------------------------------------------

# The timer only warns where an SDC query matches nothing, and the command is then dropped, so any warning while
# the constraints are read stops the stage. The FF views give four XOR and XNOR cells an extra arc that the SS view
# lacks (STA-1122); the timer drops it when the graph is built, which happens here, so that warning is let through.
proc read_constraints {} {
    tee -variable messages [list read_sdc $::env(FLOW_SDC)]
    set warnings [lsearch -all -inline [split $messages \n] {*WARNING*}]
    set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
    if {[llength $warnings] > 0} {
        error "constraints: [llength $warnings] warnings while reading $::env(FLOW_SDC), such as a query that matches nothing"
    }
}

# check_setup also lists the reset synchronizer inputs, which only a set_max_delay from an unclocked port bounds, so
# an endpoint counts as unconstrained only where no timed path ends at it. Pins that match open_pins and have no net
# yet (the scan inputs before stitching) are passed over.
proc check_endpoints {{open_pins {}}} {
    tee -quiet -variable report [list check_setup -verbose -unconstrained_endpoints]
    set unconstrained {}
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {$open_pins ne "" && [string match $open_pins $name]} {
            set pin [[ord::get_db_block] findITerm $name]
            if {$pin ne "NULL" && [$pin getNet] eq "NULL"} continue
        }
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} { set endpoint [get_ports -quiet $name] }
        if {[llength [find_timing_paths -to $endpoint -path_delay max]] > 0} continue
        lappend unconstrained $name
    }
    foreach name [lrange $unconstrained 0 19] { puts "unconstrained endpoint $name" }
    if {[llength $unconstrained] > 0} {
        error "endpoints: [llength $unconstrained] timing endpoints are unconstrained"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    lassign [lmap step $::macro_grid {expr {round($step * $dbu)}}] grid_x grid_y

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }

    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid_x != 0 || [$box yMin] % $grid_y != 0} {
            lappend faults [format "%s at (%.3f, %.3f) is off the %s um grid" $name \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [join $::macro_grid " x "]]
        }
        foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults { puts "macro fault: $fault" }
    if {[llength $faults] > 0} {
        error "macros: [llength $faults] placement faults"
    }
}

proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    foreach name [lrange $open 0 19] { puts "unconnected supply pin $name" }
    if {[llength $open] > 0} {
        error "supply: [llength $open] supply pins are unconnected"
    }
}

# ------------------------------------------------------------------------------
# Detailed route and filler
# ------------------------------------------------------------------------------

# Shared by the routing stage and each ECO round
proc route_and_fill {drc_report} {
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc $::build/reports/$drc_report -verbose 1
    filler_placement $::filler_cells
    global_connect
    check_supply_pins
    check_placement
}

# ------------------------------------------------------------------------------
# Threshold budget
# ------------------------------------------------------------------------------

# Setup repair turns most cells it sizes into SLVT, which is limited to a quarter of the cells. Each SLVT cell with
# slack to spare goes back to its LVT twin, most slack first, and stays there if its paths keep the margin.
proc worst_output_slack {cell} {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

proc return_spare_slvt {} {
    set candidates {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![string match $::slvt_cells $master]} continue
        set slack [worst_output_slack $cell]
        if {$slack > $::slvt_margin} { lappend candidates [list $slack $cell $master] }
    }
    set restored 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack cell master
        replace_cell $cell [lindex [get_lib_cells */[regsub {_SL$} $master _L]] 0]
        if {[worst_output_slack $cell] < $::slvt_margin} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        } else {
            incr restored
        }
    }
    puts "threshold budget: $restored of [llength $candidates] SLVT cells back to LVT"
}

# ------------------------------------------------------------------------------
# Hold with the scan paths
# ------------------------------------------------------------------------------

# The functional constraints hold scan_en low, and the timer then drops the hold checks at the scan inputs of the
# flops, which sign-off still makes. Hold is therefore repaired once more with scan_en free, which also covers the
# shift mode, since its clocks differ from the functional ones only in period.
proc repair_scan_hold {} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::hold_margin
    set_case_analysis 0 [get_ports scan_en]
}

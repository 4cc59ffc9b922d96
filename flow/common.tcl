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

# In sessions of one corner on the routed layout, the flow's own extraction read hold at most 3 ps better than
# sign-off at the endpoints within 10 ps of failing, and at most 5.2 ps better at any endpoint (SRAM inputs at FF).
set hold_margin       5
set hold_corners      {fast typical slow}
set hold_rounds       3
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
# Hold, one corner a session
# ------------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival of the corners loaded, with the wires known
# when the constraints are read. With SS and FF in one session, or with the constraints read before the parasitics,
# another register is taken and the input paths at FF read up to 11 ps better than in sign-off, which times each
# corner alone and reads its parasitics first. Hold is therefore judged and repaired in a session of each corner,
# run as a process of its own on a script written to the build folder.
proc corner_session {name corner database parasitics commands {settings {}}} {
    file mkdir $::build/hold
    set script $::build/hold/$name.tcl
    set result $::build/hold/$name.result
    file delete $result
    set handle [open $script w]
    puts $handle "source flow/common.tcl"
    puts $handle [list set ::session $name]
    dict for {key value} $settings { puts $handle [list set ::$key $value] }
    puts $handle [list open_corner $corner $database $parasitics]
    puts $handle $commands
    close $handle

    set log $::build/hold/$name.log
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -log $log $script >& /dev/null}]} {
        error "hold: session $name failed, see $log"
    }
    if {![file exists $result]} { error "hold: session $name left no figures, see $log" }
    set handle [open $result]
    set figures [read $handle]
    close $handle
    puts "$name: [join [lmap {key value} $figures { list $key $value }] {, }]"
    return $figures
}

# The parasitics are in place before the constraints are read, as in sign-off, and are given once more after them,
# since a net keeps the reduced model of the first arrival that the constraints ask for and set_load would not reach it.
proc open_corner {corner database parasitics} {
    set ::corner   $corner
    set ::database $database
    read_timing_views [list $corner]
    read_db $database
    source $::env(KIT_RC)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_wire_rc -clock -layer M5
    set_dont_use [concat $::env(DONT_USE_CELLS) $::slvt_cells]
    set ::clock_tree_built 1
    if {$parasitics eq "placement"} {
        estimate_parasitics -placement
        read_constraints
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    } else {
        set spef $::build/hold/$::session.spef
        extract_parasitics -ext_model_file $::env(KIT_RCX)
        write_spef $spef
        read_spef $spef
        read_constraints
        set_propagated_clock [all_clocks]
        read_spef $spef
        file delete $spef
    }
}

proc record_figure {key value} {
    set handle [open $::build/hold/$::session.result a]
    puts $handle [list $key $value]
    close $handle
}

proc hold_misses {} {
    llength [find_timing_paths -path_delay min -group_path_count 1000000 -slack_max [expr {$::hold_margin - 1e-3}]]
}

proc hold_buffers {} {
    lmap cell [get_cells -quiet hold*] { get_full_name $cell }
}

# Hold buffers that a repair added, by name, to be weighed one by one
proc repair_hold {} {
    set before [dict create]
    foreach name [hold_buffers] { dict set before $name 1 }
    repair_timing -hold -hold_margin $::hold_margin
    lmap name [hold_buffers] { if {[dict exists $before $name]} continue; set name }
}

proc electrical_violations {} {
    tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    regexp -all -line {VIOLATED} $limits
}

proc record_timing {prefix} {
    record_figure ${prefix}hold [format %.1f [worst_slack -min]]
    record_figure ${prefix}misses [hold_misses]
    record_figure ${prefix}setup [format %.1f [worst_slack -max]]
}

proc report_hold_paths {stage} {
    report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::build/reports/${stage}_hold_$::corner.rpt
}

proc save_work {} {
    write_db $::database
    write_def [file rootname $::database].def
}

# ------------------------------------------------------------------------------
# Hold buffers without a cause
# ------------------------------------------------------------------------------

# Hold slack that stays at a buffer's output once the buffer is taken out, counting its slower edge. A buffer on
# paths that no hold check ends (scan_en under its case analysis) keeps an infinite slack.
proc spare_hold {cell} {
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set slack  [get_property $output slack_min]
    if {$slack == Inf} { return $slack }
    set delay 0
    foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    expr {$slack - $delay}
}

# Each candidate, most spare slack first, is taken out where the slack it leaves still meets the margin. The timer
# follows every removal, so buffers in series are judged against each other. remove_buffers is given one cell at a
# time, since an empty argument would strip every buffer in the design, the clock trees included.
proc remove_spare_hold_buffers {candidates} {
    set ranked {}
    foreach name $candidates {
        set cell [get_cells -quiet $name]
        if {$cell ne ""} { lappend ranked [list [spare_hold $cell] $name] }
    }
    set removed {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        set name [lindex $entry 1]
        set cell [get_cells $name]
        if {[spare_hold $cell] < $::hold_margin} continue
        remove_buffers $cell
        if {[get_cells -quiet $name] eq ""} { lappend removed $name }
    }
    return $removed
}

# The first corner tries every hold buffer and each later one the buffers that the corner before could spare, from
# its list.
proc trim_hold_buffers {previous} {
    if {$previous eq ""} {
        set candidates [hold_buffers]
    } else {
        set handle [open $previous]
        set candidates [read $handle]
        close $handle
    }
    set removed [remove_spare_hold_buffers $candidates]
    set handle [open $::build/hold/$::session.list w]
    puts $handle $removed
    close $handle
    record_figure candidates [llength $candidates]
    record_figure removed [llength $removed]
    return $removed
}

# Sessions of the trim at each corner in turn, each handed the list of the corner before and told whether it is the
# last, which takes the buffers out. Returns the last session's figures.
proc trim_in_sessions {stage database parasitics commands} {
    set previous ""
    foreach corner $::hold_corners {
        set last [expr {$corner eq [lindex $::hold_corners end]}]
        set figures [corner_session ${stage}_trim_$corner $corner $database $parasitics $commands \
                         [list previous $previous last $last]]
        set previous $::build/hold/${stage}_trim_$corner.list
    }
    return $figures
}

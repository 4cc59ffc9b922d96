# ==============================================================================
# eco_power.tcl    Threshold and drive changes of a power recovery
# ==============================================================================

set eco_setup_floor  60.0
set eco_hold_floor   {fast 9.7 typical 17.0 slow 25.6}
set eco_batch        1000
set eco_tolerance    0.05
set eco_neighbourhood 10.0
set eco_hold_watch   2.0
set eco_keep_clear   5.0
set eco_drive_guard  15.0
set eco_barred       {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set eco_master_form  {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$}

# ------------------------------------------------------------------------------
# Cells that keep their masters
# ------------------------------------------------------------------------------

# Synchronizer stages, and the inverters that join one stage to the next
proc eco_synchronizer_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {sync\.sync_q\\?\[([0-9])\\?\]} [$inst getName] -> stage]} continue
        dict set cells [$inst getName] 1
        if {$stage == 0} continue
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { dict set cells [[$pin getInst] getName] 1 }
        }
    }
    return $cells
}

proc eco_on_clock_or_port {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$pin isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
        if {[llength [$net getBTerms]] > 0} { return 1 }
    }
    return 0
}

# Combinational logic and hold buffers: every cell with a timing view that is no macro, register, clock gate,
# clock tree cell, port driver, tie cell or synchronizer cell
proc eco_logic_cells {} {
    set synchronizers [eco_synchronizer_cells]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        if {![regexp $::eco_master_form $name]} continue
        if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG|TIE|TAP|FILLER|DECAP)} $name]} continue
        if {[dict exists $synchronizers [$inst getName]]} continue
        if {[eco_on_clock_or_port $inst]} continue
        lappend cells $inst
    }
    return $cells
}

# ------------------------------------------------------------------------------
# New masters
# ------------------------------------------------------------------------------

proc eco_allowed {name} {
    foreach pattern $::eco_barred { if {[string match $pattern $name]} { return 0 } }
    return [expr {[[ord::get_db] findMaster $name] ne "NULL" && [get_lib_cells -quiet */$name] ne ""}]
}

proc eco_higher_threshold {name} {
    if {![regexp $::eco_master_form $name -> function drive fast vt]} { return "" }
    set next [dict get {SL L L R R ""} $vt]
    if {$next eq ""} { return "" }
    set twin "${function}x$drive${fast}_ASAP7_75t_$next"
    expr {[eco_allowed $twin] ? $twin : ""}
}

# The next smaller drive of the same function and threshold, where the flow allows one
proc eco_smaller_drive {name} {
    if {![regexp $::eco_master_form $name -> function drive fast vt]} { return "" }
    set best ""
    set best_drive 0
    foreach master [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
        set candidate [get_property $master name]
        if {![regexp $::eco_master_form $candidate -> other smaller other_fast other_vt]} continue
        if {$other ne $function || $other_vt ne $vt || ![eco_allowed $candidate]} continue
        set size [expr {$smaller + ($other_fast eq "f" ? 0.5 : 0)}]
        set present [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]
        if {$size < $present && $size > $best_drive} { set best $candidate; set best_drive $size }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

proc eco_index_sites {} {
    set ::eco_sites [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        dict set ::eco_sites "[$box yMin] [$box xMin]" $inst
    }
}

# Fill cells that a wider master would cover on the cell's right, or "none" where a cell other than fill stands there
proc eco_fill_to_cover {inst master} {
    set box   [$inst getBBox]
    set right [expr {[$box xMin] + [[[ord::get_db] findMaster $master] getWidth]}]
    set x     [$box xMax]
    set fill  {}
    while {$x < $right} {
        set key "[$box yMin] $x"
        if {![dict exists $::eco_sites $key]} { return none }
        set neighbour [dict get $::eco_sites $key]
        if {![eco_is_fill $neighbour]} { return none }
        lappend fill $neighbour
        set x [[$neighbour getBBox] xMax]
    }
    return $fill
}

# ------------------------------------------------------------------------------
# Weights
# ------------------------------------------------------------------------------

# The cell's slowest arc, from the latest input arrival to the latest output arrival
proc eco_delay {cell} {
    set input -1e9
    set output -1e9
    foreach pin [get_pins -of_objects $cell] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        set arrival [expr {max($arrival, [get_property $pin arrival_max_fall])}]
        if {[get_property $pin direction] eq "output"} {
            set output [expr {max($output, $arrival)}]
        } else {
            set input [expr {max($input, $arrival)}]
        }
    }
    expr {$output > $input && $input > -1e9 ? $output - $input : 1.0}
}

proc eco_worst_slack {cell} {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    return $slack
}

# ------------------------------------------------------------------------------
# Files of the stage
# ------------------------------------------------------------------------------

proc eco_write_list {path lines} {
    set handle [open $path w]
    foreach line $lines { puts $handle $line }
    close $handle
}

proc eco_read_list {path} {
    if {![file exists $path]} { return {} }
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    lsearch -all -inline -not -exact $lines ""
}

# Changes as {instance released_master new_master}
proc eco_changes {} { eco_read_list $::build/hold/tnr_eco2_changes.txt }

# ------------------------------------------------------------------------------
# Paths that break a rule
# ------------------------------------------------------------------------------

# Changed cells on a path, or on a net of it as a load: a smaller input capacitance speeds up the driver too. Where
# there is none, the path lost its slack to the coupling of a rerouted net, so the cells with a new footprint within
# eco_neighbourhood of its cells are taken.
proc eco_changed_on_path {path changed} {
    set found [eco_changed_on_points $path $changed]
    if {[llength $found] > 0 || ![info exists ::eco_moved]} { return $found }
    set reach [expr {$::eco_neighbourhood * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set near [dict create]
    foreach point [get_property $path points] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {$inst eq "NULL"} continue
        lassign [eco_centre $inst] x y
        foreach {name other_x other_y} $::eco_moved {
            if {abs($other_x - $x) <= $reach && abs($other_y - $y) <= $reach} { dict set near $name 1 }
        }
    }
    dict keys $near
}

proc eco_changed_on_points {path changed} {
    set found {}
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $changed $name]} { dict set found $name 1 }
        if {[get_property $pin direction] ne "output"} continue
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            set name [get_full_name [get_cells -of_objects $load]]
            if {[dict exists $changed $name]} { dict set found $name 1 }
        }
    }
    dict keys $found
}

# Endpoint slacks of 1.1 under a bound, read back as a dictionary
proc eco_baseline {kind} {
    set slacks [dict create]
    foreach line [eco_read_list $::build/hold/tnr_eco2_base_${kind}.txt] {
        dict set slacks [lindex $line 0] [lindex $line 1]
    }
    return $slacks
}

proc eco_endpoints_under {delay floor} {
    find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $floor
}

# Endpoints under the floor that lost slack against 1.1, and the changed cells on their worst paths
proc eco_endpoint_faults {delay floor baseline changed} {
    set faults {}
    foreach path [eco_endpoints_under $delay $floor] {
        set end   [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $baseline $end] && $slack >= [dict get $baseline $end] - $::eco_tolerance} continue
        lappend faults [list $end $slack [eco_changed_on_path $path $changed]]
    }
    return $faults
}

# Changed cells that drive or load a pin over its slew, capacitance or fanout limit
proc eco_electrical_faults {changed} {
    tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set faults {}
    foreach line [split $limits \n] {
        if {![regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set cells {}
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            set name [get_full_name [get_cells -of_objects $other]]
            if {[dict exists $changed $name]} { lappend cells $name }
        }
        lappend faults [list $pin_name 0 $cells]
    }
    return $faults
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# Sessions of one corner and one mode each, run side by side as processes of their own on scripts written to the
# build folder. Each leaves its figures in NAME.result, and a session that fails or leaves none stops the stage.
proc eco_run_sessions {entries database parasitics} {
    set jobs {}
    foreach entry $entries {
        lassign $entry name corner mode commands
        set script $::build/hold/$name.tcl
        file delete $::build/hold/$name.result
        set handle [open $script w]
        puts $handle [list set ::env(THREADS) $::eco_session_threads]
        puts $handle [list set ::env(FLOW_SDC) constraints/tnr_$mode.sdc]
        puts $handle "source flow/common.tcl"
        puts $handle "source flow/eco_cells.tcl"
        puts $handle "source flow/eco_power.tcl"
        puts $handle [list set ::session $name]
        puts $handle [list set ::mode $mode]
        puts $handle [list open_corner $corner $database $parasitics]
        puts $handle $commands
        puts $handle {record_figure done 1}
        close $handle
        lappend jobs "[info nameofexecutable] -no_init -no_splash -exit -log $::build/hold/$name.log $script > /dev/null 2>&1"
    }
    exec sh -c "[join [lmap job $jobs { string cat $job " &" }] \n]\nwait"
    set results {}
    foreach entry $entries {
        set name [lindex $entry 0]
        set path $::build/hold/$name.result
        if {![file exists $path] || ![dict exists [set figures [eco_read_figures $path]] done]} {
            error "eco: session $name failed, see $::build/hold/$name.log"
        }
        puts "$name: [join [lmap {key value} $figures { list $key $value }] {, }]"
        dict set results $name $figures
    }
    return $results
}

proc eco_read_figures {path} {
    set handle [open $path]
    set figures [read $handle]
    close $handle
    return $figures
}

# ------------------------------------------------------------------------------
# Selection at SS
# ------------------------------------------------------------------------------

proc eco_replace {name master} {
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
}

# Cells of 1.1's paths that end within eco_hold_watch of a hold floor, at any corner and mode, binned by position
proc eco_index_watched {} {
    set ::eco_watched [dict create]
    set bin [expr {$::eco_keep_clear * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach path [glob -nocomplain $::build/hold/tnr_eco2_base_watch_*.txt] {
        foreach name [eco_read_list $path] {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} continue
            lassign [eco_centre $inst] x y
            dict lappend ::eco_watched "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" [list $x $y]
        }
    }
}

# A drive step reroutes the cell's nets and changes the coupling of its neighbours, so none is made within
# eco_keep_clear of a watched cell.
proc eco_near_watched {inst} {
    set bin   [expr {$::eco_keep_clear * [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign [eco_centre $inst] x y
    set column [expr {int($x / $bin)}]
    set row    [expr {int($y / $bin)}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $::eco_watched $key]} continue
            foreach point [dict get $::eco_watched $key] {
                lassign $point other_x other_y
                if {abs($other_x - $x) <= $bin && abs($other_y - $y) <= $bin} { return 1 }
            }
        }
    }
    return 0
}

# Candidates of one kind as {weight name master new_master}, heaviest first. A threshold swap is weighed by the
# cell's leakage over its delay, and a drive step by its internal power and leakage over its delay. Hold buffers
# take no drive step: a smaller buffer is faster at their light loads and would undo the delay they were put in for.
proc eco_weighted {kind cells} {
    set weighted {}
    set scene [sta::cmd_scene]
    foreach inst $cells {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {$kind eq "threshold"} {
            set new [eco_higher_threshold $master]
        } elseif {[string match hold* $name] || [eco_near_watched $inst]} {
            set new ""
        } else {
            set new [eco_smaller_drive $master]
            if {$new ne "" && [eco_fill_to_cover $inst $new] eq "none"} { set new "" }
        }
        if {$new eq ""} continue
        set cell [sta::find_instance $name]
        set guard [expr {$kind eq "drive" ? $::eco_drive_guard : 0.0}]
        if {[eco_worst_slack $cell] < $::eco_setup_floor + $guard} continue
        lassign [sta::instance_power $cell $scene] internal switching leakage
        set saved [expr {$kind eq "threshold" ? $leakage : $internal + $leakage}]
        lappend weighted [list [expr {$saved / max([eco_delay $cell], 1.0)}] $name $master $new]
    }
    lsort -real -decreasing -index 0 $weighted
}

# Cells of a batch that break the setup or electrical rules at SS go back to the master they had before it, the
# lightest first and one at a time, so that a cell whose path another return has mended keeps its change. Returns
# the names that went back.
proc eco_settle {batch weights previous baseline} {
    set returned [dict create]
    for {set pass 1} {$pass <= 10} {incr pass} {
        set members [dict create]
        foreach name $batch { if {![dict exists $returned $name]} { dict set members $name 1 } }
        set suspects [dict create]
        dict for {name _} $members {
            if {[eco_worst_slack [sta::find_instance $name]] < $::eco_setup_floor} { dict set suspects $name 1 }
        }
        foreach fault [concat [eco_endpoint_faults max $::eco_setup_floor $baseline $members] \
                              [eco_electrical_faults $members]] {
            foreach name [lindex $fault 2] { dict set suspects $name 1 }
        }
        if {[dict size $suspects] == 0} break
        set ranked [lsort -real -index 0 [lmap name [dict keys $suspects] { list [dict get $weights $name] $name }]]
        foreach entry $ranked {
            set name [lindex $entry 1]
            if {$pass == 1 && [eco_worst_slack [sta::find_instance $name]] >= $::eco_setup_floor} continue
            eco_replace $name [dict get $previous $name]
            dict set returned $name 1
        }
    }
    dict keys $returned
}

# Both kinds in turn, in batches, on the released masters. Writes the changes as {name released_master new_master}.
proc eco_select {} {
    set baseline [eco_baseline setup]
    set cells    [eco_logic_cells]
    set released [dict create]
    foreach inst $cells { dict set released [$inst getName] [[$inst getMaster] getName] }
    eco_index_sites
    eco_index_watched
    record_figure candidates [llength $cells]
    record_figure leakage_before [format %.2f [eco_leakage_uw]]

    foreach kind {threshold drive} {
        set weighted [eco_weighted $kind $cells]
        set taken 0
        set returned 0
        for {set first 0} {$first < [llength $weighted]} {incr first $::eco_batch} {
            set batch {}
            set previous [dict create]
            set weights [dict create]
            foreach entry [lrange $weighted $first [expr {$first + $::eco_batch - 1}]] {
                lassign $entry weight name master new
                eco_replace $name $new
                dict set previous $name $master
                dict set weights $name $weight
                lappend batch $name
            }
            set back [eco_settle $batch $weights $previous $baseline]
            incr taken [expr {[llength $batch] - [llength $back]}]
            incr returned [llength $back]
        }
        record_figure ${kind}_tried [llength $weighted]
        record_figure ${kind}_taken $taken
        record_figure ${kind}_returned $returned
    }

    set changes {}
    dict for {name master} $released {
        set now [get_property [sta::find_instance $name] ref_name]
        if {$now ne $master} { lappend changes [list $name $master $now] }
    }
    eco_write_list $::build/hold/tnr_eco2_changes.txt $changes
    eco_write_list $::build/hold/tnr_eco2_selected.txt $changes
    record_figure changes [llength $changes]
    record_figure leakage_after [format %.2f [eco_leakage_uw]]
    eco_route_changes $changes {}
    save_work
}

proc eco_leakage_uw {} {
    set total 0.0
    set scene [sta::cmd_scene]
    foreach cell [get_cells *] {
        if {[get_property $cell liberty_cell] eq ""} continue
        set total [expr {$total + [lindex [sta::instance_power $cell $scene] 2]}]
    }
    expr {$total * 1e6}
}

# ------------------------------------------------------------------------------
# Drive changes in the layout
# ------------------------------------------------------------------------------

proc eco_footprint {master} {
    if {![regexp $::eco_master_form $master -> function drive fast]} { return $master }
    return "$function $drive$fast"
}

# Cells whose new master has another footprint are set back to a master of the old one, then given the new master
# inside an incremental route, with the fill on their right removed where the new master is wider and the wires of
# their nets taken up, so that only those nets are routed again. Threshold swaps keep every wire.
proc eco_route_changes {changes reverted} {
    set moves {}
    foreach change [concat $changes $reverted] {
        lassign $change name from to
        if {[eco_footprint $from] eq [eco_footprint $to]} continue
        set inst [[ord::get_db_block] findInst $name]
        set now  [[$inst getMaster] getName]
        if {$now ne $to} continue
        regexp {_ASAP7_75t_(R|L|SL)$} $to -> vt
        eco_replace $name [regsub {_ASAP7_75t_(R|L|SL)$} $from _ASAP7_75t_$vt]
        lappend moves [list $inst $to]
    }
    record_figure footprint_changes [llength $moves]
    if {[llength $moves] == 0} return

    remove_fillers
    global_route -start_incremental
    foreach move $moves {
        lassign $move inst master
        eco_replace [$inst getName] $master
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    route_and_fill tnr_eco2_drc.rpt
    save_work
}

# ------------------------------------------------------------------------------
# Baseline and checks, one corner and mode a session
# ------------------------------------------------------------------------------

proc eco_write_endpoints {kind delay floor} {
    set lines {}
    foreach path [eco_endpoints_under $delay $floor] {
        lappend lines [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    eco_write_list $::build/hold/tnr_eco2_base_${kind}.txt $lines
    return [llength $lines]
}

# Endpoints of 1.1 under the hold floor of the session's corner and mode, and at SS in func under the setup margin
proc eco_record_baseline {} {
    set floor [dict get $::eco_hold_floor $::corner]
    record_figure hold_under [eco_write_endpoints hold_${::corner}_$::mode min $floor]
    set watched [dict create]
    foreach path [eco_endpoints_under min [expr {$floor + $::eco_hold_watch}]] {
        foreach point [get_property $path points] {
            dict set watched [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
        }
    }
    eco_write_list $::build/hold/tnr_eco2_base_watch_${::corner}_$::mode.txt [dict keys $watched]
    record_figure hold_watched [dict size $watched]
    if {$::corner eq "slow" && $::mode eq "func"} {
        record_figure setup_under [eco_write_endpoints setup max $::eco_setup_floor]
    }
    record_timing ""
}

# The slowest update stage of 1.1 as the stage check's way of timing reads it in this tool, the stage limit
proc eco_record_stage_baseline {} {
    unset_propagated_clock [all_clocks]
    set slowest 0.0
    foreach cell [get_cells u_update.s*] {
        if {![regexp {^S?DFF?[HL]} [get_property $cell ref_name]]} continue
        if {![regexp {^u_update\.s[0-9]+_} [get_full_name $cell]]} continue
        set pin [$cell find_pin D]
        if {$pin eq "NULL"} continue
        set slowest [expr {max($slowest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    eco_write_list $::build/hold/tnr_eco2_base_stage.txt [list $slowest]
    record_figure slowest_stage [format %.1f $slowest]
}

# Every rule of the session's corner and mode on the changed layout. The changed cells on each path that breaks one
# are listed to go back, and a fault with no changed cell on it is counted as left.
proc eco_note_moved {} {
    set changed [dict create]
    set ::eco_moved {}
    foreach change [eco_changes] {
        lassign $change name released new
        dict set changed $name 1
        if {[eco_footprint $released] eq [eco_footprint $new]} continue
        lappend ::eco_moved $name {*}[eco_centre [[ord::get_db_block] findInst $name]]
    }
    return $changed
}

proc eco_check {} {
    set changed [eco_note_moved]
    set floor  [dict get $::eco_hold_floor $::corner]
    set faults [eco_endpoint_faults min $floor [eco_baseline hold_${::corner}_$::mode] $changed]
    if {$::corner eq "slow" && $::mode eq "func"} {
        dict for {name _} $changed {
            set slack [eco_worst_slack [sta::find_instance $name]]
            if {$slack < $::eco_setup_floor} { lappend faults [list $name $slack [list $name]] }
        }
        lappend faults {*}[eco_endpoint_faults max $::eco_setup_floor [eco_baseline setup] $changed]
        record_figure leakage [format %.2f [eco_leakage_uw]]
    }
    lappend faults {*}[eco_electrical_faults $changed]

    set back [dict create]
    set left 0
    set report [open $::build/reports/tnr_eco2_${::session}_faults.rpt w]
    foreach fault $faults {
        lassign $fault where slack cells
        puts $report [format "%-60s %8.2f  %s" $where $slack [join $cells " "]]
        if {[llength $cells] == 0} { incr left }
        foreach name $cells { dict set back $name 1 }
    }
    close $report
    eco_write_list $::build/hold/$::session.back [dict keys $back]
    record_figure faults [llength $faults]
    record_figure left $left
    record_figure back [dict size $back]
    record_timing ""
}

# Stage balance as the project's stage check reads it: ideal clocks and placement parasitics, so the arrival at a
# register's D pin is the whole data path. A stage register later than the limit sends the changed cells on its
# worst path back.
proc eco_check_stages {} {
    set changed [eco_note_moved]
    unset_propagated_clock [all_clocks]
    set limit [lindex [eco_read_list $::build/hold/tnr_eco2_base_stage.txt] 0]
    set back [dict create]
    set faults 0
    set left 0
    set worst 0.0
    foreach cell [get_cells u_update.s*] {
        if {![regexp {^S?DFF?[HL]} [get_property $cell ref_name]]} continue
        if {![regexp {^u_update\.s[0-9]+_} [get_full_name $cell]]} continue
        set pin [$cell find_pin D]
        if {$pin eq "NULL"} continue
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set worst [expr {max($worst, $arrival)}]
        if {$arrival <= $limit + $::eco_tolerance} continue
        incr faults
        set cells [eco_changed_on_path [find_timing_paths -to $pin -path_delay max] $changed]
        if {[llength $cells] == 0} { incr left }
        foreach name $cells { dict set back $name 1 }
    }
    eco_write_list $::build/hold/$::session.back [dict keys $back]
    record_figure slowest_stage [format %.1f $worst]
    record_figure faults $faults
    record_figure left $left
    record_figure back [dict size $back]
}

# The cells that the checks sent back get their released masters, footprint changes inside an incremental route.
proc eco_revert {sessions} {
    set back [dict create]
    foreach session $sessions {
        foreach name [eco_read_list $::build/hold/$session.back] { dict set back $name 1 }
    }
    set kept {}
    set reverted {}
    foreach change [eco_changes] {
        lassign $change name released new
        if {[dict exists $back $name]} {
            eco_replace $name $released
            lappend reverted [list $name $new $released]
        } else {
            lappend kept $change
        }
    }
    eco_write_list $::build/hold/tnr_eco2_changes.txt $kept
    record_figure reverted [llength $reverted]
    eco_route_changes {} $reverted
    save_work
}

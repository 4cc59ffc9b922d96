# ==============================================================================
# eco_power.tcl    Threshold and drive changes of a power recovery
# ==============================================================================

set eco_setup_floor  60.0
set eco_hold_floor   {fast 9.7 typical 17.0 slow 25.6}
set eco_batch        250
set eco_tolerance    0.05
set eco_slew_depth   4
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
# Pins
# ------------------------------------------------------------------------------

proc eco_pin_shapes {master} {
    set shapes {}
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$term getName] [lsort $boxes]]
    }
    lsort -index 0 $shapes
}

# A drive step keeps every wire only where the new master is no wider and has the same pin shapes, and where the
# cell is not mirrored in x: a new master keeps the placement's origin, which for FN and S is the right edge, so
# such a cell would move and its pins with it.
proc eco_keeps_wires {inst master new} {
    set db [ord::get_db]
    expr {[$inst getOrient] in {R0 MX}
          && [[$db findMaster $new] getWidth] <= [[$db findMaster $master] getWidth]
          && [eco_pin_shapes $new] eq [eco_pin_shapes $master]}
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

# Changed cells on a path, on a net of it as a load (a smaller input capacitance speeds up the driver too), or
# driving a side input of a cell on it, since the timer gives an output the slowest slew of all its inputs' arcs.
proc eco_changed_on_path {path changed} {
    set found {}
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $changed $name]} { dict set found $name 1 }
        if {[get_property $pin direction] ne "output"} continue
        set neighbours [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            lappend neighbours {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
        }
        foreach other $neighbours {
            set name [get_full_name [get_cells -of_objects $other]]
            if {[dict exists $changed $name]} { dict set found $name 1 }
        }
    }
    if {[dict size $found] == 0} { return [eco_changed_behind $path $changed] }
    dict keys $found
}

# A slew reaches a side input from further back: the changed cells among the drivers of the path's cells, up to
# eco_slew_depth levels behind them
proc eco_changed_behind {path changed} {
    set found {}
    set front [lmap point [get_property $path points] { get_cells -of_objects [get_property $point pin] }]
    set seen [dict create]
    for {set level 0} {$level < $::eco_slew_depth} {incr level} {
        set next {}
        foreach cell $front {
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                    set other [get_cells -of_objects $driver]
                    set name [get_full_name $other]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    if {[dict exists $changed $name]} { dict set found $name 1 }
                    lappend next $other
                }
            }
        }
        set front $next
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
        lappend faults [list $end $slack [eco_changed_on_path $path $changed] [get_property $path endpoint]]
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

proc eco_power {cell scene} {
    tcl::mathop::+ {*}[lrange [sta::instance_power $cell $scene] 0 2]
}

# The share of its power that a cell keeps with the new master, read by trying it on the first cell of each pair of
# masters. Trying every cell would time the design again after each trial.
proc eco_pair_ratio {cell name master new scene} {
    set key "$master $new"
    if {![info exists ::eco_ratio($key)]} {
        set before [eco_power $cell $scene]
        eco_replace $name $new
        set after [eco_power $cell $scene]
        eco_replace $name $master
        set ::eco_ratio($key) [expr {$before > 0 ? $after / $before : 1.0}]
    }
    return $::eco_ratio($key)
}

# Candidates of one kind as {weight name master new_master}, heaviest first. Each is weighed by the power that the
# new master saves at SS, the cell's power times the share that its pair of masters saves, over the cell's delay,
# since the slack a step uses grows with the delay. A pair that saves nothing is dropped. Hold buffers take no drive
# step: a smaller buffer is faster at their light loads and would undo the delay they were put in for.
proc eco_weighted {kind cells} {
    set scene [sta::cmd_scene]
    set tried {}
    foreach inst $cells {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {$kind eq "threshold"} {
            set new [eco_higher_threshold $master]
        } elseif {[string match hold* $name]} {
            set new ""
        } else {
            set new [eco_smaller_drive $master]
            if {$new ne "" && ![eco_keeps_wires $inst $master $new]} { set new "" }
        }
        if {$new eq ""} continue
        set cell [sta::find_instance $name]
        if {[eco_worst_slack $cell] < $::eco_setup_floor} continue
        lappend tried [list $cell $name $master $new [eco_delay $cell] [eco_power $cell $scene]]
    }

    set weighted {}
    foreach entry $tried {
        lassign $entry cell name master new delay power
        set saved [expr {$power * (1.0 - [eco_pair_ratio $cell $name $master $new $scene])}]
        if {$saved <= 0} continue
        lappend weighted [list [expr {$saved / max($delay, 1.0)}] $name $master $new]
    }
    foreach key [lsort [array names ::eco_ratio]] {
        puts [format "eco: %-40s keeps %.3f of its power" $key $::eco_ratio($key)]
    }
    lsort -real -decreasing -index 0 $weighted
}

# Cells of a batch that break the setup or electrical rules at SS go back to the master they had before it, one at a
# time and the lightest first, each only while the fault it is on still stands, so that a cell whose path another
# return has mended keeps its change. Returns the names that went back.
proc eco_settle {batch weights previous baseline} {
    set returned [dict create]
    for {set pass 1} {$pass <= 10} {incr pass} {
        set members [dict create]
        foreach name $batch { if {![dict exists $returned $name]} { dict set members $name 1 } }
        set before [dict size $returned]

        set ranked [lsort -real -index 0 [lmap name [dict keys $members] { list [dict get $weights $name] $name }]]
        foreach entry $ranked {
            set name [lindex $entry 1]
            if {[eco_worst_slack [sta::find_instance $name]] >= $::eco_setup_floor} continue
            eco_replace $name [dict get $previous $name]
            dict set returned $name 1
            dict unset members $name
        }

        foreach fault [eco_electrical_faults $members] {
            foreach name [lindex $fault 2] {
                if {![dict exists $members $name]} continue
                eco_replace $name [dict get $previous $name]
                dict set returned $name 1
                dict unset members $name
            }
        }
        foreach fault [lsort -real -index 1 [eco_endpoint_faults max $::eco_setup_floor $baseline $members]] {
            lassign $fault where slack cells pin
            set cells [lmap name $cells { if {[dict exists $members $name]} { set name } else continue }]
            if {[llength $cells] == 0 || ![eco_still_faulty $pin $baseline]} continue
            set lightest [lindex [lsort -real -index 0 [lmap name $cells { list [dict get $weights $name] $name }]] 0 1]
            eco_replace $lightest [dict get $previous $lightest]
            dict set returned $lightest 1
            dict unset members $lightest
        }
        if {[dict size $returned] == $before} break
    }
    dict keys $returned
}

# An endpoint under the setup margin that has lost slack against 1.1
proc eco_still_faulty {pin baseline} {
    set floor $::eco_setup_floor
    set end [get_full_name $pin]
    if {[dict exists $baseline $end]} { set floor [expr {min($floor, [dict get $baseline $end] - $::eco_tolerance)}] }
    expr {[get_property $pin slack_max] < $floor}
}

# Both kinds in turn, in batches, on the released masters. Writes the changes as {name released_master new_master}.
proc eco_select {} {
    set baseline [eco_baseline setup]
    set cells    [eco_logic_cells]
    set released [dict create]
    foreach inst $cells { dict set released [$inst getName] [[$inst getMaster] getName] }
    record_figure candidates [llength $cells]
    record_figure leakage_before [format %.2f [eco_leakage_uw]]

    foreach kind {threshold drive} {
        set weighted [eco_weighted $kind $cells]
        puts "eco: [llength $weighted] $kind candidates weighed"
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
            puts "eco: $kind batch from $first, [llength $back] of [llength $batch] back"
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
    eco_refill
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
# Layout
# ------------------------------------------------------------------------------

# Masters change in place, so the only edit to the layout is fill, laid again around cells that got narrower or went
# back to a wider master.
proc eco_refill {} {
    remove_fillers
    filler_placement $::filler_cells
    global_connect
    check_supply_pins
    check_placement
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
proc eco_changed {} {
    set changed [dict create]
    foreach change [eco_changes] { dict set changed [lindex $change 0] 1 }
    return $changed
}

proc eco_check {} {
    set changed [eco_changed]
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
    set changed [eco_changed]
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

# The cells that the checks sent back get their released masters, and the sites are filled again.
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
    eco_refill
}

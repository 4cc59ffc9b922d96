# ==============================================================================
# tnr_eco2.tcl    ECO 2 on the 1.1 layout: threshold and drive recovery
# ==============================================================================

source flow/common.tcl
source flow/eco_cells.tcl
source flow/eco_power.tcl
file mkdir $build/reports $build/hold

set frozen $::env(FROZEN_BUILD)
set work   $build/hold/tnr_eco2.odb
set eco_session_threads 1
file copy -force $frozen/final.odb $work
file copy -force $frozen/final.def [file rootname $work].def

set modes        {func shift}
set check_corners {slow typical fast}

proc corner_mode_sessions {prefix commands} {
    set entries {}
    foreach corner $::check_corners {
        foreach mode $::modes { lappend entries [list ${prefix}_${corner}_$mode $corner $mode $commands] }
    }
    return $entries
}

# ------------------------------------------------------------------------------
# 1.1 endpoints under the floors
# ------------------------------------------------------------------------------

eco_run_sessions [corner_mode_sessions tnr_eco2_base eco_record_baseline] $work extracted
eco_run_sessions [list [list tnr_eco2_base_stages slow func eco_record_stage_baseline]] $work placement

# ------------------------------------------------------------------------------
# Selection at SS, then every corner and mode
# ------------------------------------------------------------------------------

# The selection takes candidates in batches at SS in func and routes the cells whose footprint changed. Each round
# then times every corner and mode and the stage balance, and sends back the changed cells on any path that breaks
# a rule. A fault with no changed cell on its path, or any fault after the last round, stops the stage.
eco_run_sessions [list [list tnr_eco2_select slow func eco_select]] $work extracted

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set entries [corner_mode_sessions tnr_eco2_check_$round eco_check]
    set results [eco_run_sessions $entries $work extracted]
    dict set results {*}[eco_run_sessions [list [list tnr_eco2_stages_$round slow func eco_check_stages]] \
                             $work placement]
    set back 0
    set left 0
    dict for {name figures} $results {
        incr back [dict get $figures back]
        incr left [dict get $figures left]
    }
    if {$left > 0} { error "eco: $left faults with no changed cell on their paths, see $build/reports" }
    if {$back == 0} break
    if {$round == $eco_rounds} { error "eco: faults left after $eco_rounds rounds, see $build/reports" }
    eco_run_sessions [list [list tnr_eco2_revert_$round slow func [list eco_revert [dict keys $results]]]] \
        $work extracted
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

set changes [eco_changes]
puts "eco: [llength $changes] cells changed in master"
foreach suffix {odb def} {
    file rename -force [file rootname $work].$suffix $build/final.$suffix
}

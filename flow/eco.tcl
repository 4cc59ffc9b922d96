# ==============================================================================
# eco.tcl    Repair of the last violations on the routed block
# ==============================================================================

source flow/common.tcl
file mkdir $build/reports $build/hold

# ------------------------------------------------------------------------------
# Rounds, one corner a session
# ------------------------------------------------------------------------------

# Each round extracts the routed block at FF, TT and SS in turn, each in a session of its own, and repairs what that
# corner finds: hold under the margin, setup, and slew, load or fanout. Of the hold buffers that a repair adds, those
# that the corner can spare are taken out again before routing, and the corners after it judge the rest. A repair
# routes the changed nets again and saves the database, which the next session extracts afresh, since the router's
# patches live only until the next extraction. The rounds end when none of the three finds anything.
set work $build/hold/eco.odb
file copy -force $build/route.odb $work
file copy -force $build/route.def [file rootname $work].def

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set violations 0
    foreach corner $hold_corners {
        set figures [corner_session eco_${corner}_$round $corner $work extracted {
            record_timing ""
            set electrical [electrical_violations]
            set setup [worst_slack -max]
            record_figure electrical $electrical
            if {[hold_misses] > 0 || $setup < 0 || $electrical > 0} {
                remove_fillers
                global_route -start_incremental
                if {$electrical > 0} { repair_design }
                if {$setup < 0} { repair_timing -setup -setup_margin 0 }
                set added [repair_hold]
                record_figure inserted [llength $added]
                record_figure removed [llength [remove_spare_hold_buffers $added]]
                detailed_placement
                global_route -end_incremental
                route_and_fill eco_drc.rpt
                save_work
            }
            report_hold_paths eco
        }]
        set violations [expr {$violations + [dict get $figures misses] + [dict get $figures electrical]}]
        if {[dict get $figures setup] < 0} { incr violations }
    }

    # The hold buffers that extraction has made redundant are taken out once, as in the clock-tree stage, and the
    # next round checks the result.
    if {$round == 1} {
        set figures [trim_in_sessions eco $work extracted {
            if {$::last} {
                remove_fillers
                global_route -start_incremental
            }
            trim_hold_buffers $::previous
            if {$::last} {
                detailed_placement
                global_route -end_incremental
                route_and_fill eco_drc.rpt
                save_work
            }
        }]
        if {[dict get $figures removed] > 0} continue
    }
    if {$violations == 0} break
}
if {$violations > 0} { puts "eco: violations left after $eco_rounds rounds" }

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# The work files keep the time of the routed database where nothing was repaired, and make would then run this stage
# again.
foreach suffix {odb def} {
    file rename -force [file rootname $work].$suffix $build/final.$suffix
    file mtime $build/final.$suffix [clock seconds]
}

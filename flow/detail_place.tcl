# ==============================================================================
# detail_place.tcl    Port buffers, repair and legal placement
# ==============================================================================

source flow/common.tcl
open_stage scan_stitch

set_dont_use [concat $::env(DONT_USE_CELLS) $slvt_cells]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# scan_en is constant in the functional mode, so only a fanout limit gives it a buffer tree.
set_max_fanout $max_fanout [current_design]
buffer_ports
repair_design

# SLVT is freed for setup repair alone, apart from the cells that stay barred in every threshold.
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup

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

set candidates {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match $slvt_cells $master]} continue
    set slack [worst_output_slack $cell]
    if {$slack > $slvt_margin} { lappend candidates [list $slack $cell $master] }
}
set restored 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack cell master
    replace_cell $cell [get_lib_cells */[regsub {_SL$} $master _L]]
    if {[worst_output_slack $cell] < $slvt_margin} {
        replace_cell $cell [get_lib_cells */$master]
    } else {
        incr restored
    }
}
puts "threshold budget: $restored of [llength $candidates] SLVT cells back to LVT"

set_dont_use $slvt_cells
repair_timing -setup

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

# The legalizer counts the taps under the channel keep-outs as misplaced, so the keep-outs, which have served global
# placement, become soft blockages first.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

file mkdir $build/reports
set report $build/reports/placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage detail_place

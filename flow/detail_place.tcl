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

return_spare_slvt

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

# ==============================================================================
# eco.tcl    Repair of the last violations on the routed block
# ==============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage route 1 $timing_corners
set_propagated_clock [all_clocks]

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Violations on extracted wires
# ------------------------------------------------------------------------------

proc count_violations {} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX)
    set setup [worst_slack -max]
    unset_case_analysis [get_ports scan_en]
    set hold  [worst_slack -min]
    set_case_analysis 0 [get_ports scan_en]
    tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set electrical [regexp -all -line {VIOLATED} $limits]
    puts [format "violations: setup %.1f ps, hold %.1f ps, %d slew, load or fanout" $setup $hold $electrical]
    expr {$setup < 0 || $hold < 0 || $electrical > 0}
}

# The router's patches live only until the next extraction, so each round saves the final files before the next
# count, and the routed files go on unchanged when there is nothing to repair. Hold at the SRAM inputs moves by
# up to 20 ps between the repair's estimates and extraction, so a round can leave a few ends for the next.
file copy -force $build/route.odb $build/final.odb
file copy -force $build/route.def $build/final.def

set round 0
while {[count_violations]} {
    incr round
    if {$round > $eco_rounds} {
        puts "eco: violations left after $eco_rounds rounds"
        break
    }
    puts "eco: round $round"

    remove_fillers
    global_route -start_incremental
    set_dont_use [concat $::env(DONT_USE_CELLS) $slvt_cells]
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
    repair_scan_hold
    detailed_placement
    global_route -end_incremental

    route_and_fill eco_drc.rpt
    save_stage final
}

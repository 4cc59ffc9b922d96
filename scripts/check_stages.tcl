# ==============================================================================
# check_stages.tcl    Stage balance of the update pipeline
# ==============================================================================

# Usage: openroad -exit scripts/check_stages.tcl, with PLACED_DEF, STAGE_SCOPE, FLOW_SDC and the kit's views set
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS)] { read_liberty $lib }
read_def $::env(PLACED_DEF)
read_sdc $::env(FLOW_SDC)
source $::env(KIT_RC)
estimate_parasitics -placement

set band 180

# Clocks stay ideal here, so the arrival at a register's D pin is the whole data path, launch included (clock to Q,
# or the SRAM's clock to output for the first stage).
set worst {}
foreach cell [get_cells $::env(STAGE_SCOPE).s*] {
    if {![regexp {^S?DFF?[HL]} [get_property $cell ref_name]]} continue
    if {![regexp "^$::env(STAGE_SCOPE)\\.s(\[0-9\]+)_" [get_full_name $cell] -> stage]} continue
    set pin [$cell find_pin D]
    if {$pin eq "NULL"} continue
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {![dict exists $worst $stage] || $arrival > [lindex [dict get $worst $stage] 0]} {
        dict set worst $stage [list $arrival [get_full_name $cell]]
    }
}
if {[dict size $worst] < 2} { puts "FAIL fewer than two stages found in $::env(STAGE_SCOPE)" ; exit 1 }

set slowest [tcl::mathfunc::max {*}[lmap {stage entry} $worst { lindex $entry 0 }]]
set failures 0
puts [format "%-6s %9s %9s  %s" stage "delay ps" "below" "worst register"]
foreach stage [lsort -integer [dict keys $worst]] {
    lassign [dict get $worst $stage] arrival register
    set below [expr {$slowest - $arrival}]
    set mark [expr {$below > $band ? "FAIL" : ""}]
    if {$below > $band} { incr failures }
    puts [format "s%-5s %9.1f %9.1f  %s %s" $stage $arrival $below $register $mark]
}
puts "stage check: $failures stages more than $band ps below the slowest ($slowest ps)"
exit [expr {$failures > 0}]

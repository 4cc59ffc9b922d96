# ==============================================================================
# power_table.tcl    Power, threshold, drive and slack of every cell
# ==============================================================================

# Usage: openroad -exit scripts/power_table.tcl, with LAYOUT_DEF, SPEF, POWER_CORNER (SS, TT or FF), FLOW_SDC,
# ACTIVITY (the sign-off workload's pin activity, a Tcl file), TABLE (the output) and the kit's views set. One corner
# and one mode are loaded a session, as at sign-off.
set corner $::env(POWER_CORNER)
set libs [dict get {SS CELL_LIBS_SLOW TT CELL_LIBS_TYPICAL FF CELL_LIBS_FAST} $corner]
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The activity file sets each pin's toggle rate and duty from the workload's simulation.
if {![file exists $::env(ACTIVITY)]} { puts "FAIL no activity file $::env(ACTIVITY)"; exit 1 }
namespace eval ::so {}
source $::env(ACTIVITY)

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Synchronizer stages and the inverters between them, as the ECO 2 stage finds them. Names keep the DEF's escaped
# brackets.
source flow/eco_power.tcl
set sync_cells [eco_synchronizer_cells]

proc drives_clock {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc on_port {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [$net getSigType] eq "SIGNAL"} { return 1 }
    }
    return 0
}

proc group_of {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return sram }
    if {[string match ICG* $master] || [drives_clock $inst]} { return clock }
    if {[regexp {^(S?DFF|SDF|DHL|DLL)} $master]} { return register }
    if {[dict exists $::sync_cells [$inst getName]]} { return synchronizer }
    if {[string match TIE* $master]} { return tie }
    if {[on_port $inst]} { return port }
    if {[string match hold* [$inst getName]]} { return hold }
    return logic
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc worst_slack_of {cell kind} {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell] {
        set value [get_property $pin slack_$kind]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    return $slack
}

set table [open $::env(TABLE) w]
puts $table [join {instance master group internal_w switching_w leakage_w setup_ps hold_ps} \t]
set scene [sta::cmd_scene]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set name [$inst getName]
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || [$cell liberty_cell] eq "NULL"} continue
    set power [sta::instance_power $cell $scene]
    lassign $power internal switching leakage
    puts $table [join [list $name [$master getName] [group_of $inst] $internal $switching $leakage \
                           [format %.1f [worst_slack_of $cell max]] [format %.1f [worst_slack_of $cell min]]] \t]
    incr cells
}
close $table
puts "power table: $cells cells at $corner with [file tail $::env(FLOW_SDC)] in $::env(TABLE)"

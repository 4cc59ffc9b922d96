# ==============================================================================
# check_leakage.tcl    Leakage at SS against the specification's bound
# ==============================================================================

# Usage: openroad -exit scripts/check_leakage.tcl, with ROUTED_DEF, SPEF (at SS), FLOW_SDC, ACTIVITY (the sign-off
# workload's pin activity), LEAKAGE_BOUND_MW and the kit's views set. Sign-off measures power at TT only.
foreach name {ROUTED_DEF SPEF ACTIVITY} {
    if {![file exists $::env($name)]} { puts "FAIL no file $::env($name) ($name)"; exit 1 }
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS)] { read_liberty $lib }
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
namespace eval ::so {}
source $::env(ACTIVITY)

set bound $::env(LEAKAGE_BOUND_MW)

# ------------------------------------------------------------------------------
# Leakage by kind of cell
# ------------------------------------------------------------------------------

# A cell with a footprint but no timing view must be a tap or a filler, or the sum would miss its leakage.
set scene [sta::cmd_scene]
set sums [dict create macro 0.0 standard 0.0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || [$cell liberty_cell] eq "NULL"} {
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        puts "FAIL [$inst getName] ([$master getName]) has no timing view"
        exit 1
    }
    set kind [expr {[$master isBlock] ? "macro" : "standard"}]
    dict set sums $kind [expr {[dict get $sums $kind] + [lindex [sta::instance_power $cell $scene] 2] * 1e3}]
    incr cells
}
set total [expr {[dict get $sums macro] + [dict get $sums standard]}]

puts [format "leakage at SS: %d cells, standard cells %.4f mW, SRAMs %.4f mW, total %.4f mW (bound %.4f mW)" \
          $cells [dict get $sums standard] [dict get $sums macro] $total $bound]
if {$cells == 0 || $total > $bound} {
    puts [format "FAIL leakage at SS %.4f mW over the bound of %.4f mW" $total $bound]
    exit 1
}
puts "leakage check: pass"

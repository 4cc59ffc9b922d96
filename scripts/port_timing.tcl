# ==============================================================================
# port_timing.tcl    Port setup, hold and clock to output, one corner
# ==============================================================================

# Usage: openroad -exit scripts/port_timing.tcl, with PORT_SOURCE (model or layout), VIEW_CORNER (SS, TT or FF) and
# the kit's views set. A model session also needs HANDOFF_DIR and WORK_DIR, a layout session ROUTED_DEF and SPEF.
source scripts/block_ports.tcl
set source $::env(PORT_SOURCE)
set corner $::env(VIEW_CORNER)
set libs   [dict get {SS CELL_LIBS_SLOW TT CELL_LIBS_TYPICAL FF CELL_LIBS_FAST} $corner]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }

# ------------------------------------------------------------------------------
# Model in a top, or the routed layout
# ------------------------------------------------------------------------------

if {$source eq "model"} {
    set views $::env(HANDOFF_DIR)
    read_lef $views/tnr.lef
    foreach lib $::env($libs) { read_liberty $lib }
    read_liberty $views/tnr_$corner.lib
    write_top [netlist_ports $views/tnr.v] tnr $::env(WORK_DIR)/tnr_top_$corner.v
    read_verilog $::env(WORK_DIR)/tnr_top_$corner.v
    link_design tnr_top
} else {
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] { read_liberty $lib }
    read_def $::env(ROUTED_DEF)
    read_spef $::env(SPEF)
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Ports at the clock edge
# ------------------------------------------------------------------------------

# Every port counts from its clock's edge at the clock port, with no uncertainty and no derate, so that a slack
# reads as a requirement: setup is the period less the setup slack, hold the hold slack negated, and clock to
# output the period less the setup slack or the hold slack itself.
constrain_clocks
foreach entry $port_groups {
    lassign $entry group clock inputs outputs
    if {[llength $inputs] > 0}  { set_input_delay 0 -clock $clock [get_ports $inputs] }
    if {[llength $outputs] > 0} { set_output_delay 0 -clock $clock [get_ports $outputs] }
}

# The worst bit of a group: the largest requirement or clock to output, and the smallest clock to output at hold.
# A port that no timed path starts or ends at (scan_en and pwdata[31:30]) is passed over.
set figures {}
proc keep {group kind value pick} {
    if {[dict exists $::figures $group $kind]} {
        set value [tcl::mathfunc::$pick $value [dict get $::figures $group $kind]]
    }
    dict set ::figures $group $kind $value
}

foreach entry $port_groups {
    lassign $entry group clock inputs outputs
    set period [dict get $clock_periods $clock]
    foreach port [get_ports -quiet $inputs] {
        if {[llength [find_timing_paths -from $port]] == 0} continue
        set setup [get_property $port slack_max]
        set hold  [get_property $port slack_min]
        if {$setup ne "INF"} { keep $group setup [expr {$period - $setup}] max }
        if {$hold ne "INF"}  { keep $group hold [expr {-$hold}] max }
    }
    foreach port [get_ports -quiet $outputs] {
        if {[llength [find_timing_paths -to $port]] == 0} continue
        set setup [get_property $port slack_max]
        set hold  [get_property $port slack_min]
        if {$setup ne "INF"} { keep $group output_max [expr {$period - $setup}] max }
        if {$hold ne "INF"}  { keep $group output_min $hold min }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

dict for {group kinds} $figures {
    dict for {kind value} $kinds { puts [format "figure %s %s %s %s %.2f" $source $corner $group $kind $value] }
}
puts "port timing $source $corner: [dict size $figures] groups"

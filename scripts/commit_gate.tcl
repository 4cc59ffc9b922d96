# ==============================================================================
# commit_gate.tcl    Setup and hold through the commit gate
# ==============================================================================

# Usage: openroad -exit scripts/commit_gate.tcl, with ROUTED_DEF, SPEF, GATE_CORNER (SS, TT or FF), FLOW_SDC and
# the kit's views set. One corner is loaded a session, as at sign-off.
set corner $::env(GATE_CORNER)
set libs [dict get {SS CELL_LIBS_SLOW TT CELL_LIBS_TYPICAL FF CELL_LIBS_FAST} $corner]
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] { read_liberty $lib }
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(SPEF)

# ------------------------------------------------------------------------------
# Commit gate
# ------------------------------------------------------------------------------

# The synchronizer of presetn in clk ends on a flop with only QN, so its output is the net after the one inverter
# there. The commit gate is the load of that net whose fanout reaches the configuration crossing's registers.
set stage [get_cells {u_cfg_sync.u_apb_release_sync.sync_q[1]$_DFF_P_}]
if {$stage eq ""} { puts "commit gate: no presetn synchronizer in clk"; exit 1 }
set stage_net [get_nets -of_objects [get_pins -of_objects $stage -filter "lib_pin_name == QN"]]
set inverter  [get_cells -of_objects [get_pins -of_objects $stage_net -filter "direction == input && lib_pin_name == A"]]
if {[llength $inverter] != 1} { puts "commit gate: [llength $inverter] inverters after the synchronizer"; exit 1 }
set output [get_nets -of_objects [get_pins -of_objects $inverter -filter "direction == output"]]

set gates {}
foreach pin [get_pins -of_objects $output -filter "direction == input"] {
    set ends [get_fanout -from $pin -endpoints_only -flat -only_cells]
    if {[lsearch -glob [lmap cell $ends { get_full_name $cell }] u_cfg_sync.*] >= 0} { lappend gates [get_cells -of_objects $pin] }
}
if {[llength $gates] != 1} { puts "commit gate: [llength $gates] loads reach the configuration crossing"; exit 1 }
set gate [lindex $gates 0]
set gate_output [get_pins -of_objects $gate -filter "direction == output"]

# ------------------------------------------------------------------------------
# Slack through it
# ------------------------------------------------------------------------------

set figures {}
foreach {name delay} {setup max hold min} {
    set path [lindex [find_timing_paths -through $gate_output -path_delay $delay] 0]
    if {$path eq ""} { puts "commit gate: no $name path through [get_full_name $gate]"; exit 1 }
    lappend figures [format "%s %.1f ps to %s" $name [get_property $path slack] \
                         [get_full_name [get_property $path endpoint]]]
}
puts "commit gate [get_full_name $gate] at $corner: [join $figures {, }]"

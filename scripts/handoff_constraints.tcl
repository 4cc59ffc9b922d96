# ==============================================================================
# handoff_constraints.tcl    One mode's SDC read on the hand-off netlist
# ==============================================================================

# Usage: openroad -exit scripts/handoff_constraints.tcl, with HANDOFF_DIR, VIEW_MODE (func or shift) and the kit's
# views set. The SS libraries are read, since a constraint matches the same objects at every corner.
set views $::env(HANDOFF_DIR)
set mode  $::env(VIEW_MODE)
set sdc   $views/tnr_$mode.sdc

set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s %s" [expr {$ok ? "ok" : "FAIL"}] $::mode $text]
    if {!$ok} { incr ::failures }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $views/tnr.v
link_design tnr

# ------------------------------------------------------------------------------
# Self-contained
# ------------------------------------------------------------------------------

set handle [open $sdc]
set text [read $handle]
close $handle
set commands 0
set outside {}
foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^\s} $line]} continue
    incr commands
    if {[regexp {^(source|read_sdc|open|exec|package)\M} $line]} { lappend outside [string range $line 0 59] }
}
foreach line $outside { puts "FAIL $mode reads another file: $line" }
verdict [expr {[llength $outside] == 0}] "$commands commands, none reading another file"

# ------------------------------------------------------------------------------
# Objects
# ------------------------------------------------------------------------------

# The timer only warns where a query matches nothing and then drops the command, so every warning fails.
tee -variable messages [list read_sdc $sdc]
set warnings [lsearch -all -inline [split $messages \n] {*WARNING*}]
set errors   [lsearch -all -inline [split $messages \n] {*ERROR*}]
verdict [expr {[llength $warnings] + [llength $errors] == 0}] \
    "read: [llength $warnings] warnings, [llength $errors] errors"

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
verdict [expr {$clocks eq {clk pclk}}] "clocks: [join $clocks {, }]"

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The reset synchronizers' first stages are bounded only by a set_max_delay from their ports, which check_setup
# still lists, so an endpoint counts as unconstrained only where no timed path ends at it. Returns the count listed
# and the unconstrained endpoints.
proc unconstrained_endpoints {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    set listed 0
    set found {}
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        incr listed
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} { set endpoint [get_ports -quiet $name] }
        if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} continue
        lappend found $name
    }
    list $listed $found
}

lassign [unconstrained_endpoints] listed unconstrained

# The timer takes the kit's clock gates for shut when their test enable is held at 1 (their clock arc is disabled
# by the constant), so in the shift mode every register behind a gate is left unclocked. scan_en is then held at
# the scan flops alone, which leaves the gates' test enable free, and the endpoints are counted again.
with_output_to_variable disabled { report_disabled_edges }
set shut_gates [regexp -all -line {^\S+ CLK GCLK constant} $disabled]
regexp {set_case_analysis (\d) \[get_ports \{?scan_en\}?\]} $text -> scan_value
if {[llength $unconstrained] > 0 && $shut_gates > 0 && [info exists scan_value]} {
    puts [format "info %s endpoints as read: %d unconstrained, %d more bounded by a path delay only" \
        $mode [llength $unconstrained] [expr {$listed - [llength $unconstrained]}]]
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
    set_case_analysis $scan_value [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    lassign [unconstrained_endpoints] listed unconstrained
    puts [format "info %s %d clock gates shut by scan_en at %d, %d scan flops held instead: %d unconstrained" \
        $mode $shut_gates $scan_value [llength $scan_flops] [llength $unconstrained]]
}
foreach name [lrange $unconstrained 0 19] { puts "FAIL $mode unconstrained endpoint $name" }
verdict [expr {[llength $unconstrained] == 0}] [format "endpoints: %d unconstrained, %d bounded by a path delay only" \
    [llength $unconstrained] [expr {$listed - [llength $unconstrained]}]]

puts "constraints check $mode: $failures failed"
exit [expr {$failures > 0}]

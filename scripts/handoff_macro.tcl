# ==============================================================================
# handoff_macro.tcl    Abstract and one timing model, placed and timed
# ==============================================================================

# Usage: openroad -exit scripts/handoff_macro.tcl, with HANDOFF_DIR, VIEW_CORNER (SS, TT or FF), WORK_DIR and the
# kit's views set
source scripts/block_ports.tcl
set views  $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set libs   [dict get {SS CELL_LIBS_SLOW TT CELL_LIBS_TYPICAL FF CELL_LIBS_FAST} $corner]

set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s %s" [expr {$ok ? "ok" : "FAIL"}] $::corner $text]
    if {!$ok} { incr ::failures }
}

proc finish {} {
    puts "macro check $::corner: $::failures failed"
    exit [expr {$::failures > 0}]
}

# ------------------------------------------------------------------------------
# Pins of the netlist, the abstract and the model
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $views/tnr.lef
foreach lib $::env($libs) { read_liberty $lib }
read_liberty $views/tnr_$corner.lib

set ports   [netlist_ports $views/tnr.v]
set netlist [port_bits $ports]

set master [[ord::get_db] findMaster tnr]
set model  [lindex [get_lib_cells -quiet tnr_$corner/tnr] 0]
verdict [expr {$master ne "NULL"}] "macro tnr in the LEF"
verdict [expr {$model ne ""}] "cell tnr in library tnr_$corner"
if {$master eq "NULL" || $model eq ""} finish

set abstract {}
set supplies 0
foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} { incr supplies; continue }
    dict set abstract [$pin getName] [string tolower [$pin getIoType]]
}

set timing {}
set iterator [$model liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set members [list $port]
    if {[$port is_bus]} {
        set members {}
        set bits [$port member_iterator]
        while {[$bits has_next]} { lappend members [$bits next] }
        $bits finish
    }
    foreach member $members {
        set direction [get_property $member direction]
        if {$direction in {power ground}} continue
        dict set timing [get_name $member] [string map {bidirect inout} $direction]
    }
}
$iterator finish

# Every bit of the netlist must stand in both views with its direction, and neither view may hold another.
set mismatches 0
foreach {view pins} [list LEF $abstract Liberty $timing] {
    dict for {name direction} $netlist {
        if {![dict exists $pins $name]} {
            puts "FAIL $corner pin $name missing from the $view"
            incr mismatches
        } elseif {[dict get $pins $name] ne $direction} {
            puts "FAIL $corner pin $name is $direction in the netlist, [dict get $pins $name] in the $view"
            incr mismatches
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $netlist $name]} {
            puts "FAIL $corner $view pin $name is not a port of the netlist"
            incr mismatches
        }
    }
}
verdict [expr {$mismatches == 0}] [format "pins: netlist %d, LEF %d and %d supply, Liberty %d, %d mismatched" \
    [dict size $netlist] [dict size $abstract] $supplies [dict size $timing] $mismatches]
if {$mismatches > 0} finish

# ------------------------------------------------------------------------------
# Top on a small outline
# ------------------------------------------------------------------------------

write_top $ports tnr $::env(WORK_DIR)/tnr_top_$corner.v
read_verilog $::env(WORK_DIR)/tnr_top_$corner.v
link_design tnr_top

# 10.8 um is a whole number of sites and rows, so the outline needs no snapping. place_macro moves the block onto
# the routing tracks.
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set step   10.8
set width  [expr {$step * ceil(([$master getWidth] / double($dbu) + 4 * $step) / $step)}]
set height [expr {$step * ceil(([$master getHeight] / double($dbu) + 4 * $step) / $step)}]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $width $height] \
    -core_area [list $step $step [expr {$width - $step}] [expr {$height - $step}]]
source $::env(KIT_TRACKS)
place_macro -macro_name u_tnr -location [list [expr {2 * $step}] [expr {2 * $step}]] -orientation R0
place_pins -hor_layers M4 -ver_layers M5

set block [ord::get_db_block]
set inst  [$block findInst u_tnr]
set box   [$inst getBBox]
set core  [$block getCoreArea]
set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                  [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
verdict [expr {[$inst isPlaced] && $inside}] [format "u_tnr %s at (%.3f, %.3f) %s, inside a core of %.1f x %.1f um" \
    [string tolower [$inst getPlacementStatus]] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [$inst getOrient] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
check_placement -verbose

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

constrain_clocks
set_clock_uncertainty -setup 27  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

# The top's registers at the ports see the clock when the block's registers do on average. The model gives the
# spread of its clock arrivals as the clock tree path of each clock pin, and the middle of it stands for the mean.
set latencies {}
foreach clock [dict keys $clock_periods] {
    with_output_to_variable report [list report_clock_latency -clock $clock -include_internal_latency -digits 2]
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency} $report -> early late]} {
        verdict 0 "$clock has no clock tree path in the model"
        finish
    }
    dict set latencies $clock [expr {($early + $late) / 2}]
    puts [format "info %s %-4s clock tree path %.1f to %.1f ps in the model, ports timed against %.1f ps" \
        $corner $clock $early $late [dict get $latencies $clock]]
}

foreach entry $port_groups {
    lassign $entry group clock inputs outputs input_delay output_delay
    set reference [get_pins u_tnr/$clock]
    set latency   [dict get $latencies $clock]
    if {[llength $inputs] > 0} {
        set_input_delay -clock $clock -reference_pin $reference -max [expr {$input_delay + $latency}] [get_ports $inputs]
        set_input_delay -clock $clock -reference_pin $reference -min $latency [get_ports $inputs]
    }
    if {[llength $outputs] > 0} {
        set_output_delay -clock $clock -reference_pin $reference -max [expr {$output_delay - $latency}] [get_ports $outputs]
        set_output_delay -clock $clock -reference_pin $reference -min [expr {-$latency}] [get_ports $outputs]
    }
}

# ------------------------------------------------------------------------------
# Slack by group
# ------------------------------------------------------------------------------

set worst {}
set count {}
set unarced {}
foreach entry $port_groups {
    lassign $entry group clock inputs outputs
    foreach port [get_ports [concat $inputs $outputs]] {
        set setup [get_property $port slack_max]
        set hold  [get_property $port slack_min]
        if {$setup eq "INF" && $hold eq "INF"} {
            lappend unarced [get_full_name $port]
            continue
        }
        dict incr count $group
        foreach {kind slack} [list setup $setup hold $hold] {
            if {$slack eq "INF"} continue
            if {![dict exists $worst $group $kind] || $slack < [dict get $worst $group $kind]} {
                dict set worst $group $kind $slack
            }
        }
    }
}
set groups {}
foreach entry $port_groups {
    if {[lindex $entry 0] ni $groups} { lappend groups [lindex $entry 0] }
}
foreach group $groups {
    if {![dict exists $worst $group setup] || ![dict exists $worst $group hold]} {
        verdict 0 "$group has no timed port"
        continue
    }
    set setup [dict get $worst $group setup]
    set hold  [dict get $worst $group hold]
    verdict [expr {$setup >= 0 && $hold >= 0}] [format "%-14s setup %7.1f ps  hold %7.1f ps  (%d ports)" \
        $group $setup $hold [dict get $count $group]]
}

# In the functional mode scan_en is held low, and no register field reads pwdata[31:30], so these have no arc.
puts "info $corner ports without an arc: [join $unarced { }]"
puts "info $corner resets rst_n and presetn not timed, since they are asynchronous at the pin"

with_output_to_variable period_report { report_check_types -min_period -min_pulse_width -violators }
verdict [expr {![regexp {VIOLATED} $period_report]}] "minimum period and pulse width of clk and pclk"
if {[regexp {VIOLATED} $period_report]} { puts $period_report }

finish

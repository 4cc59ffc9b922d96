# ==============================================================================
# check_clock.tcl    Clock insertion, skew, port group and pin slew
# ==============================================================================

# Usage: openroad -exit scripts/check_clock.tcl, with ROUTED_DEF, SPEF, CLOCK_CORNER (SS, TT or FF), FLOW_SDC and
# the kit's views set. One corner is loaded a session, as at sign-off.
set corner $::env(CLOCK_CORNER)
set libs [dict get {SS CELL_LIBS_SLOW TT CELL_LIBS_TYPICAL FF CELL_LIBS_FAST} $corner]
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] { read_liberty $lib }
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(SPEF)

set max_insertion 350
set max_skew      80
set max_port_gap  30
set max_pin_slew  60
set port_groups   {in_* win_* hist_* out_*}

# ------------------------------------------------------------------------------
# Register latencies
# ------------------------------------------------------------------------------

# Latency of each register's clock pin, midway between early and late, macros and clock gates left out
lassign [::clock_arrival::measure clk] name latencies means
if {![dict size $latencies]} { puts "FAIL clk has no propagated tree"; exit 1 }
set pins {}
dict for {pin corners} $latencies { dict set pins [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}] }
set times [dict values $pins]
set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set early [tcl::mathfunc::min {*}$times]
set late  [tcl::mathfunc::max {*}$times]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

set ports [get_ports $port_groups]
set port_registers {}
foreach port $ports {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    foreach cell $ends {
        set clock_pin "[get_full_name $cell]/CLK"
        if {[dict exists $pins $clock_pin]} { dict set port_registers $clock_pin [dict get $pins $clock_pin] }
    }
}
set port_gap 0.0
set port_worst ""
dict for {pin time} $port_registers {
    if {abs($time - $mean) > $port_gap} { set port_gap [expr {abs($time - $mean)}]; set port_worst $pin }
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

set pin_slew 0.0
set slew_worst ""
dict for {pin time} $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $pin_slew} { set pin_slew $slew; set slew_worst $pin }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set failures 0
proc judge {label value limit detail} {
    set verdict [expr {$value <= $limit ? "ok" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr ::failures }
    puts [format "%-4s %s %-26s %7.1f ps (limit %d)  %s" $verdict $::corner $label $value $limit $detail]
}
puts [format "clk at %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" \
          $corner [dict size $pins] $early $late $mean]
if {$corner in {SS FF}} {
    judge "insertion" $late $max_insertion ""
    judge "skew" [expr {$late - $early}] $max_skew ""
    judge "port registers from mean" $port_gap $max_port_gap "[dict size $port_registers] registers, worst $port_worst"
}
# The slew limit of the specification is at TT; the other corners are reported beside it.
if {$corner eq "TT"} {
    judge "clock pin slew" $pin_slew $max_pin_slew $slew_worst
} else {
    puts [format "info %s %-26s %7.1f ps (limit at TT)  %s" $corner "clock pin slew" $pin_slew $slew_worst]
}
puts "clock check $corner: $failures failed"
exit [expr {$failures > 0}]

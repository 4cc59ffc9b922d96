# ==============================================================================
# check_scan.tcl    Scan chains of the placed tnr
# ==============================================================================

# Usage: openroad -exit scripts/check_scan.tcl, with PLACED_DEF and the kit's LEF set
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

set chain_count 16
set apb_chain   15

set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc driver {net} {
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return ""
}

# Clock port that reaches a flop, through clock gates, buffers and inverters
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set pin [driver $net]
        if {$pin eq ""} { return "" }
        set inst [$pin getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
        if {$input eq ""} {
            foreach other [$inst getITerms] { if {[$other isInputSignal]} { set input [[$other getMTerm] getName] } }
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chains from scan_in to scan_out
# ------------------------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops } }

# Next flop on the chain after a net (or the scan output port), through buffers and inverters
proc follow {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "SI"} { return [$pin getInst] }
        }
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return $port } }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set pins {}
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] eq "SIGNAL"} { lappend pins $other }
            }
            if {![$pin isInputSignal] || [llength $pins] != 2} continue
            foreach other $pins { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] } }
        }
    }
    return ""
}

set lengths {}
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
    set port  "scan_out\[$index\]"
    set chain {}
    set next  [follow [[$block findBTerm "scan_in\[$index\]"] getNet] $port]
    while {$next ne "" && $next ne $port && [llength $chain] <= $scan_flops} {
        lappend chain $next
        set next [follow [[$next findITerm QN] getNet] $port]
    }
    set ended [expr {$next eq $port}]
    lappend lengths [llength $chain]
    incr stitched [llength $chain]

    verdict $ended "chain $index: [llength $chain] flops, scan_in\[$index\] to scan_out\[$index\]"
    if {[llength $chain]} {
        set last [plain_name [lindex $chain end]]
        verdict [expr {![string match {*sync_q\[0\]*} $last]}] "chain $index ends on $last, no synchronizer first stage"
        set clocks [lsort -unique [lmap flop $chain { clock_root $flop }]]
        set wanted [expr {$index == $apb_chain ? "pclk" : "clk"}]
        verdict [expr {$clocks eq $wanted}] "chain $index holds $clocks flops (expected $wanted)"
    }
}

verdict [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in chains"
set core_lengths [lreplace $lengths $apb_chain $apb_chain]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {$spread <= 1}] "clk chains balanced: [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
verdict [expr {[lindex $lengths $apb_chain] <= [tcl::mathfunc::max {*}$core_lengths]}] \
    "pclk chain of [lindex $lengths $apb_chain] flops no longer than the clk chains"

puts "scan check: $failures failed"
exit [expr {$failures > 0}]

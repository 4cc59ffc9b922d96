# ==============================================================================
# flow_copied_gates.tcl    Bad fanout: gates behind one register copied
# ==============================================================================

read_db $::env(GOOD_BUILD)/scan_swap.odb
set block [ord::get_db_block]

proc passes_on {inst} {
    expr {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]}
}

proc output_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

proc sink_pins {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set output [output_pin $inst]
        if {[passes_on $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[sink_pins [$output getNet]]
        } else {
            lappend found $pin
        }
    }
    return $found
}

# A gate that a register drives and that drives several loads itself can be copied with the same inputs, taking
# half of those loads. The register gains a sink, and the netlist still does what the RTL does.
proc shared_gates {register} {
    set gates {}
    foreach pin [sink_pins [[$register findITerm QN] getNet]] {
        set gate   [$pin getInst]
        set output [output_pin $gate]
        if {[string match SDF* [[$gate getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getITerms]] < 3 || [llength [[$output getNet] getBTerms]] > 0} continue
        if {[lsearch -exact $gates $gate] < 0} { lappend gates $gate }
    }
    return $gates
}

# ------------------------------------------------------------------------------
# Register in search or update with the most sinks to be
# ------------------------------------------------------------------------------

set register {}
set reach    0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp {^u_(search|update)\.} [$inst getName]]} continue
    if {[[$inst findITerm QN] getNet] eq "NULL"} continue
    set count [expr {[llength [sink_pins [[$inst findITerm QN] getNet]]] + [llength [shared_gates $inst]]}]
    if {$count > $reach} {
        set register $inst
        set reach    $count
    }
}
if {$reach <= 24} { error "no register can be brought over 24 sinks, [$register getName] reaches $reach" }

# ------------------------------------------------------------------------------
# Gate copies
# ------------------------------------------------------------------------------

foreach gate [shared_gates $register] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_twin"]
    foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
    }
    set net   [odb::dbNet_create $block "[$gate getName]_twin_out"]
    set loads [lmap load [[[output_pin $gate] getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    [output_pin $copy] connect $net
    foreach load [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
        $load disconnect
        $load connect $net
    }
}
puts "[$register getName]: [llength [sink_pins [[$register findITerm QN] getNet]]] sinks"

write_db $::env(CASE_BUILD)/scan_swap.odb
write_def $::env(CASE_BUILD)/scan_swap.def

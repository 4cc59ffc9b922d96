# ==============================================================================
# check_fanout.tcl    Register fanout in search and update, placed
# ==============================================================================

# Usage: openroad -exit scripts/check_fanout.tcl, with PLACED_DEF, FANOUT_SCOPES and the kit's LEF set
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

set max_sinks 24

# Buffers and inverters pass a register's value on, so their sinks count as the register's own.
proc passes_on {inst} {
    expr {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]}
}

# The scan input of the next flop on the chain is not counted, since it is only timed in shift at 100 MHz.
proc sinks {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SI"} continue
        set inst [$pin getInst]
        if {[passes_on $inst]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr count [sinks [$other getNet]] }
            }
        } else {
            incr count
        }
    }
    incr count [llength [$net getBTerms]]
}

proc in_scope {name} {
    foreach scope $::env(FANOUT_SCOPES) { if {[string first $scope. $name] == 0} { return 1 } }
    return 0
}

set checked 0
set worst   {0 none}
set over    {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![in_scope $name]} continue
    incr checked
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set count [sinks $net]
    if {$count > [lindex $worst 0]} { set worst [list $count $name] }
    if {$count > $max_sinks} { lappend over "$name ($count)" }
}

puts "registers checked: $checked in $::env(FANOUT_SCOPES)"
puts "largest fanout: [lindex $worst 0] sinks, [lindex $worst 1]"
foreach line [lrange [lsort -dictionary $over] 0 19] { puts "over $max_sinks: $line" }
if {$checked == 0} { puts "FAIL no register found in the scopes" ; exit 1 }
puts "fanout check: [llength $over] registers over $max_sinks sinks"
exit [expr {[llength $over] > 0}]

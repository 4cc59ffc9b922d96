# ==============================================================================
# equiv_netlist.tcl    Placed netlist without scan outputs, for eqcheck
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# The reference has no scan outputs: the chains are stitched in layout.
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog -remove_cells $::env(TAP_CELL) $::env(EQUIV_NETLIST)

# ------------------------------------------------------------------------------
# Register copies folded into their sources
# ------------------------------------------------------------------------------

# The clone pass names each copy of a register NAME_cloneN. eqcheck finds no partner for such a copy in the
# reference, so a second netlist has every copy's loads moved back to its source; the job compares it with the
# placed one.
proc output_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

set folded 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> source_name]} continue
    set source [$block findInst $source_name]
    if {$source eq "NULL"} { error "register copy [$inst getName] has no source" }
    set net    [[output_pin $inst] getNet]
    set target [[output_pin $source] getNet]
    foreach pin [$net getITerms] {
        if {[$pin getInst] eq $inst} continue
        $pin disconnect
        $pin connect $target
    }
    foreach port [$net getBTerms] {
        $port disconnect
        $port connect $target
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr folded
}
puts "register copies folded: $folded"
if {$folded > 0} { write_verilog -remove_cells $::env(TAP_CELL) $::env(EQUIV_FOLDED) }

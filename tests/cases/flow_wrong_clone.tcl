# ==============================================================================
# flow_wrong_clone.tcl    Bad clone: a register copy loading another D
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# The copy's D is moved to the D net of the next register of the same master that is not its source.
set copy {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [regexp {_clone[0-9]+$} [$inst getName]]} {
        set copy $inst
        break
    }
}
if {$copy eq ""} { error "no register copy in $::env(GOOD_DEF)" }
set own [[$copy findITerm D] getNet]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set other [[$inst findITerm D] getNet]
    if {$other ne "NULL" && $other ne $own} break
}
[$copy findITerm D] disconnect
[$copy findITerm D] connect $other
puts "[$copy getName] loads [$other getName]"
write_def $::env(BAD_DEF)

# ==============================================================================
# handoff_netlist.tcl    Netlist linked and annotated from one corner's SPEF
# ==============================================================================

# Usage: openroad -exit scripts/handoff_netlist.tcl, with HANDOFF_DIR, VIEW_CORNER (SS, TT or FF) and the kit's
# views set
set views  $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set libs   [dict get {SS CELL_LIBS_SLOW TT CELL_LIBS_TYPICAL FF CELL_LIBS_FAST} $corner]

set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s %s" [expr {$ok ? "ok" : "FAIL"}] $::corner $text]
    if {!$ok} { incr ::failures }
}

# ------------------------------------------------------------------------------
# Netlist and cells
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $views/tnr.v
link_design tnr

# Fillers and taps have a layout but no timing model and no signal pin. Any other cell without a model fails.
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] { dict incr instances [[$inst getMaster] getName] }
set physical 0
set unmodelled {}
dict for {name count} $instances {
    if {[get_lib_cells -quiet */$name] ne ""} continue
    set master  [[ord::get_db] findMaster $name]
    set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] in {POWER GROUND} ? [continue] : [$pin getName]} }]
    if {[llength $signals] == 0} {
        incr physical $count
    } else {
        lappend unmodelled "$name ($count)"
    }
}
verdict [expr {[llength $unmodelled] == 0}] [format "cells: %d instances of %d masters, %d fillers and taps unmodelled%s" \
    [tcl::mathop::+ {*}[dict values $instances]] [dict size $instances] $physical \
    [expr {[llength $unmodelled] ? ", no model for [join $unmodelled {, }]" : ""}]]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $views/tnr_$corner.spef

set driven 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver 0
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver 1; break } }
    foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { set driver 1; break } }
    incr driven $driver
}

# A driver whose net reaches no load has no wire to extract, so the SPEF holds no entry for it. The database keeps
# no net for most of them.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    verdict 0 "no annotation report"
    puts $report
    exit 1
}
set unwired 0
set listed_nets 0
set unannotated {}
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [$block findITerm $name]
    if {$pin eq "NULL"} { set pin [$block findBTerm $name] }
    if {$pin eq "NULL"} { lappend unannotated $name; continue }
    set net [$pin getNet]
    if {$net ne "NULL"} { incr listed_nets }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} { incr unwired; continue }
    lappend unannotated [$net getName]
}
foreach name [lrange $unannotated 0 19] { puts "FAIL $corner net $name has loads but no parasitics" }
set annotated [expr {$driven - $listed_nets}]
verdict [expr {[llength $unannotated] == 0 && $partial == 0 && $unwired + [llength $unannotated] == $listed}] [format \
    "parasitics: %d of %d driven nets annotated (%.2f%%), %d unannotated, %d partly, %d drivers without a load or wire" \
    $annotated $driven [expr {100.0 * $annotated / $driven}] [llength $unannotated] $partial $unwired]

puts "netlist check $corner: $failures failed"
exit [expr {$failures > 0}]

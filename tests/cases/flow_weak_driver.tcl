# ==============================================================================
# flow_weak_driver.tcl    Bad base layout: a weak driver on the heaviest inverter net
# ==============================================================================

# A copy of the 1.1 final database in which the INVx1 that drives the most pins is an INVxp33 of the same
# footprint, so that its net breaks the slew limit before ECO 2 changes anything. The ECO 2 stage must stop, since
# no cell that it changed is on the fault.
read_db $::env(GOOD_BUILD)/final.odb

set block [ord::get_db_block]
set heaviest ""
set most 0
foreach inst [$block getInsts] {
    if {![string match INVx1_ASAP7_75t_R [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set pins [llength [[$output getNet] getITerms]]
    if {$pins > $most} {
        set most $pins
        set heaviest $inst
    }
}
if {$heaviest eq ""} { error "flow_weak_driver: no INVx1_ASAP7_75t_R in $::env(GOOD_BUILD)/final.odb" }
set weak [[ord::get_db] findMaster INVxp33_ASAP7_75t_R]
if {$weak eq "NULL"} { error "flow_weak_driver: no INVxp33_ASAP7_75t_R" }
puts "flow_weak_driver: [$heaviest getName] drives $most pins, now INVxp33_ASAP7_75t_R"
$heaviest swapMaster $weak

file mkdir $::env(CASE_BUILD)
write_db $::env(CASE_BUILD)/final.odb
write_def $::env(CASE_BUILD)/final.def

# ==============================================================================
# picture_changes.tcl    Image of a layout with the cells of a change list highlighted
# ==============================================================================

# Usage: openroad -gui scripts/picture_changes.tcl with QT_QPA_PLATFORM=offscreen (highlights need the GUI; the
# script exits by itself), and LAYOUT_DEF, CHANGES (one line a cell: name, old master, new master), PICTURE and the
# kit's LEF set. Threshold swaps are drawn in one colour and drive steps in another.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set swaps 0
set steps 0
set handle [open $::env(CHANGES)]
while {[gets $handle line] >= 0} {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture_changes: no cell $name in $::env(LAYOUT_DEF)" }
    if {[string map {_L "" _R "" _SL ""} $old] eq [string map {_L "" _R "" _SL ""} $new]} {
        gui::highlight_inst $name 0
        incr swaps
    } else {
        gui::highlight_inst $name 1
        incr steps
    }
}
close $handle
puts "picture_changes: $swaps threshold swaps, $steps drive steps"
if {$swaps + $steps == 0} { error "picture_changes: empty change list $::env(CHANGES)" }

# Wires and rails hidden, so that the cells show; the image spans the die
gui::set_display_controls "Layers/*" visible false
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $unit} }]
set resolution 0.3
gui::fit
save_image -area $area -resolution $resolution $::env(PICTURE)
exit

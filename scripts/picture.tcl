# ==============================================================================
# picture.tcl    Image of a layout from its DEF
# ==============================================================================

# Usage: openroad -exit scripts/picture.tcl, with LAYOUT_DEF, PICTURE and the kit's LEF set
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.15 $::env(PICTURE)

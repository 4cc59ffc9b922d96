# ==============================================================================
# picture.tcl    Image of a layout from its DEF
# ==============================================================================

# Usage: openroad -exit scripts/picture.tcl, with LAYOUT_DEF, PICTURE and the kit's LEF set
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# About 600 pixels across the block, small enough for the README
set resolution 0.3
save_image -resolution $resolution $::env(PICTURE)

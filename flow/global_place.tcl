# ==============================================================================
# global_place.tcl    Timing-driven global placement
# ==============================================================================

source flow/common.tcl
open_stage scan_swap

# The scan inputs stay open until the chains are stitched after placement.
check_macros
check_endpoints */SI

# SLVT is kept for setup repair after placement, where it is spent on the late paths alone.
set_dont_use [concat $::env(DONT_USE_CELLS) $slvt_cells]
global_placement -timing_driven -density $place_density

global_connect
check_supply_pins
estimate_parasitics -placement
report_worst_slack -max -digits 1

source flow/clone.tcl

save_stage global_place

# ==============================================================================
# taps.tcl    Well taps and end caps in every row
# ==============================================================================

source flow/common.tcl
open_stage pdn

tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
global_connect
check_supply_pins

save_stage taps

# ==============================================================================
# pdn.tcl    Power grid of tnr, M1 rails to M7 pins
# ==============================================================================

source flow/common.tcl
open_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
    set pitch [dict get $core_strap_pitch $layer]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap_width $layer] -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stacked M6 to M7 vias stand 34 nm apart by default, under the 45 nm that V6 spacing asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supplies are M4 bars, and denser M5 and M6 straps over the macros carry the history cluster's current.
# The grid's halo is half the rows' own, so the rails next to a macro keep their vias to the core straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [lrepeat 4 [expr {$macro_halo / 2}]]
foreach layer {M5 M6} {
    set pitch [dict get $macro_strap_pitch $layer]
    add_pdn_stripe -grid sram -layer $layer -width [dict get $strap_width $layer] -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn

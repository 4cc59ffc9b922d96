# ==============================================================================
# route.tcl    Global and detailed routing on M1 to M7, filler
# ==============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage cts 1 $timing_corners
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Without -allow_congestion the router stops on overflow, and so does the stage.
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Setup only. This session holds two corners and reads hold on port paths better than sign-off does, so hold is
# read and repaired one corner a session in the ECO stage.
report_worst_slack -max -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and its libraries no diode, so the check stands in for a repair.
set antenna_faults [check_antennas]
if {$antenna_faults > 0} { error "antenna: $antenna_faults violations after global route" }

# ------------------------------------------------------------------------------
# Detailed route and filler
# ------------------------------------------------------------------------------

route_and_fill route_drc.rpt

set antenna_faults [check_antennas]
if {$antenna_faults > 0} { error "antenna: $antenna_faults violations after detailed route" }

save_stage route

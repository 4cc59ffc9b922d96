# ==============================================================================
# flow_lost_register.tcl    Bad constraints: an exception on a missing register
# ==============================================================================

set sdc [open $::env(CASE_BUILD)/constraints.sdc w]
puts $sdc "source constraints/tnr_func.sdc"
puts $sdc {set_false_path -hold -to [get_pins {u_update.s0_valid_q$_DFF_P_/D}]}
close $sdc

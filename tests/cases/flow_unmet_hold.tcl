# ==============================================================================
# flow_unmet_hold.tcl    Bad constraints: a hold bound that no repair may meet
# ==============================================================================

set sdc [open $::env(CASE_BUILD)/constraints.sdc w]
puts $sdc "source constraints/tnr_func.sdc"
puts $sdc {set_min_delay 300 -from [get_ports {scan_in[7]}] -to [get_pins {u_cfg_sync.u_req_sync.sync_q[0]$_DFF_P_/SI}]}
puts $sdc {set_dont_touch [get_nets *]}
close $sdc

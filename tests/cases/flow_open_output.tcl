# ==============================================================================
# flow_open_output.tcl    Bad constraints: output delays of out_* dropped
# ==============================================================================

set source [open constraints/tnr_func.sdc]
set lines  [split [read $source] \n]
close $source

set kept {}
foreach line $lines {
    if {![string match {set_output_delay*out_valid out_data*} $line]} { lappend kept $line }
}
set sdc [open $::env(CASE_BUILD)/constraints.sdc w]
puts $sdc [join $kept \n]
close $sdc

# ==============================================================================
# tnr_shift.sdc    Scan shift mode, both clocks at 100 MHz
# ==============================================================================

set clk_period  10000
set pclk_period 10000
source constraints/tnr_clocks.sdc

# Scan enable is held high for the whole shift, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# Core ports and clk scan chains
# ------------------------------------------------------------------------------

# Chain 15 holds the pclk flops, the others the clk flops.
set core_inputs  {in_valid in_pixel[*] win_valid win_data[*] hist_valid hist_data[*] scan_en}
set core_outputs {in_ready win_ready hist_ready out_valid out_data[*]}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max 2000 [get_ports $core_inputs]
set_input_delay  {*}$core_outside -min 0    [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0    [get_ports $core_outputs]

# ------------------------------------------------------------------------------
# APB ports and the pclk scan chain
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[15]}]
set_input_delay  {*}$apb_outside -max 2000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

source constraints/tnr_crossings.sdc

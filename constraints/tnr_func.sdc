# ==============================================================================
# tnr_func.sdc    Functional mode, clk at 889 ps and pclk at 5 ns
# ==============================================================================

set clk_period  889
set pclk_period 5000
source constraints/tnr_clocks.sdc

# Scan enable is low throughout functional operation, so the scan paths are idle.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ------------------------------------------------------------------------------
# Block input, west
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 356 [get_ports {in_valid in_pixel[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {in_valid in_pixel[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0   [get_ports in_ready]

# ------------------------------------------------------------------------------
# Window and history refill, south
# ------------------------------------------------------------------------------

set refill_inputs  [get_ports {win_valid win_data[*] hist_valid hist_data[*]}]
set refill_outputs [get_ports {win_ready hist_ready}]
set_input_delay  {*}$core_outside -max 489 $refill_inputs
set_input_delay  {*}$core_outside -min 0   $refill_inputs
set_output_delay {*}$core_outside -max 400 $refill_outputs
set_output_delay {*}$core_outside -min 0   $refill_outputs

# ------------------------------------------------------------------------------
# Output, east
# ------------------------------------------------------------------------------

set_output_delay {*}$core_outside -max 400 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {out_valid out_data[*]}]

# ------------------------------------------------------------------------------
# APB, north
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$apb_outside -max 2500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Test, north
# ------------------------------------------------------------------------------

# Chain 15 holds the pclk flops, the others the clk flops.
set core_scan_inputs  {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max 356 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_outputs]
set_input_delay  {*}$apb_outside  -max 356 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside  -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside  -min 0   [get_ports {scan_out[15]}]

source constraints/tnr_crossings.sdc

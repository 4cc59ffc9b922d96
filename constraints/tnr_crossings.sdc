# ==============================================================================
# tnr_crossings.sdc    Crossings between clk and pclk, asynchronous resets
# ==============================================================================

set crossing_bound 889

proc clocked_registers {clock pattern} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Configuration, pclk to clk
# ------------------------------------------------------------------------------

set core_sync_first [clocked_registers clk {*sync_q\[0\]*}]
set apb_holding     [clocked_registers pclk *_xdata_q*]

# The request enters a two-flop synchronizer in clk, so only its wire to the first stage is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $core_sync_first
# An asynchronous capture has no hold relation, and the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to $core_sync_first

# The holding register is stable from a pclk period before the request until the acknowledge returns, so the
# pending copy in clk only needs its data within one core period, whatever the phase.
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_holding -to [get_clocks clk]
# The data is held across the whole handshake, so there is no hold relation, and the bound above stays.
set_false_path -hold -from $apb_holding -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Status, clk to pclk
# ------------------------------------------------------------------------------

set apb_sync_first [clocked_registers pclk {*sync_q\[0\]*}]
set core_holding   [clocked_registers clk *_xdata_q*]

# The status request and the configuration acknowledge enter synchronizers in pclk, bounded like the request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_first
# An asynchronous capture has no hold relation, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to $apb_sync_first

# The status snapshot holds until the acknowledge returns, so its capture in pclk only needs a bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_holding -to [get_clocks pclk]
# The snapshot is held across the whole handshake, so there is no hold relation, and the bound above stays.
set_false_path -hold -from $core_holding -to [get_clocks pclk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The reset pins feed only the first stages of their synchronizers, which take an edge at any phase, so the pin
# to first stage wire is bounded and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizers allow for a reset edge at any phase of their clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

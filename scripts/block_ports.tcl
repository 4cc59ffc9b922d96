# ==============================================================================
# block_ports.tcl    Port groups of tnr and a top around its views
# ==============================================================================

# ------------------------------------------------------------------------------
# Interface groups
# ------------------------------------------------------------------------------

# Group, clock, inputs, outputs, and the input and output delays of the functional mode in ps. Chain 15 of the
# test ports holds the pclk flops, so the test group has an entry for each clock.
set port_groups {
    {block_input    clk  {in_valid in_pixel[*]}                   {in_ready}                 356  400}
    {window_refill  clk  {win_valid win_data[*]}                  {win_ready}                489  400}
    {history_refill clk  {hist_valid hist_data[*]}                {hist_ready}               489  400}
    {output         clk  {}                                       {out_valid out_data[*]}    -    400}
    {apb            pclk {psel penable pwrite paddr[*] pwdata[*]} {prdata[*] pready pslverr} 2500 2500}
    {test           pclk {scan_in[15]}                            {scan_out[15]}             356  400}
}
set core_scan_inputs  {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs  "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
lappend port_groups [list test clk $core_scan_inputs $core_scan_outputs 356 400]

set clock_periods {clk 889 pclk 5000}
set port_driver   BUFx4_ASAP7_75t_R
set port_load     5

# ------------------------------------------------------------------------------
# Ports of the netlist
# ------------------------------------------------------------------------------

# {name direction msb lsb} of each port of the netlist's top module, from its header
proc netlist_ports {netlist} {
    set handle [open $netlist]
    set ports {}
    set started 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*module\s} $line]} { set started 1 }
        if {!$started} continue
        set declaration {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;}
        if {[regexp $declaration $line -> direction msb lsb name]} {
            lappend ports [list $name $direction $msb $lsb]
        } elseif {[llength $ports] > 0 && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $handle
    return $ports
}

# Bit names and directions, as {name direction ...}
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port name direction msb lsb
        if {$msb eq ""} {
            lappend bits $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { lappend bits "$name\[$bit\]" $direction }
    }
    return $bits
}

# ------------------------------------------------------------------------------
# Top around the block
# ------------------------------------------------------------------------------

# Every port of the top goes straight to the pin of the same name on u_tnr.
proc write_top {ports cell path} {
    set handle [open $path w]
    puts $handle "module ${cell}_top ([join [lmap port $ports { lindex $port 0 }] {, }]);"
    foreach port $ports {
        lassign $port name direction msb lsb
        puts $handle [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    puts $handle "  $cell u_$cell ([join [lmap port $ports { format {.%s(%s)} [lindex $port 0] [lindex $port 0] }] {, }]);"
    puts $handle "endmodule"
    close $handle
}

# Clocks, drivers and loads of the functional mode, without uncertainty or derate
proc constrain_clocks {} {
    dict for {clock period} $::clock_periods { create_clock -name $clock -period $period [get_ports $clock] }
    set_propagated_clock [all_clocks]
    set_clock_groups -asynchronous -group clk -group pclk
    set_driving_cell -lib_cell $::port_driver -pin Y [all_inputs]
    set_load $::port_load [all_outputs]
}

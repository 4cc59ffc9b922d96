# ==============================================================================
# hold_table.tcl    Hold buffers of a layout by endpoint class
# ==============================================================================

# Usage: openroad -exit scripts/hold_table.tcl, with LAYOUT_DEF and the kit's LEF set
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# The hold repair names each buffer it adds "hold" and a number.
set hold_pattern hold*
set classes      {sram port scan other}
set titles       {sram "SRAM inputs" port "port registers" scan "scan hops" other other}

# ------------------------------------------------------------------------------
# Cells and pins
# ------------------------------------------------------------------------------

proc is_macro {inst} { [$inst getMaster] isBlock }

# A register is any cell with a clock pin: flops, latches and clock gates.
proc is_register {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc signal_net {pin} {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "" }
    return $net
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Whether a net is reached from an input port through logic alone, going back from the net
proc from_input {net} {
    if {[dict exists $::from_input $net]} { return [dict get $::from_input $net] }
    dict set ::from_input $net 0
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set found 1 }
    }
    foreach pin [$net getITerms] {
        if {$found || ![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[is_macro $inst] || [is_register $inst]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [set source [signal_net $input]] eq ""} continue
            if {[from_input $source]} { set found 1; break }
        }
    }
    dict set ::from_input $net $found
    return $found
}

# Whether a net reaches an output port through logic alone, going forward from the net
proc to_output {net} {
    if {[dict exists $::to_output $net]} { return [dict get $::to_output $net] }
    dict set ::to_output $net 0
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { set found 1 }
    }
    foreach pin [$net getITerms] {
        if {$found || ![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_macro $inst] || [is_register $inst]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [set sink [signal_net $output]] eq ""} continue
            if {[to_output $sink]} { set found 1; break }
        }
    }
    dict set ::to_output $net $found
    return $found
}

# A port register takes its D from an input port or drives an output port, through logic in either case.
proc is_port_register {inst} {
    foreach pin [$inst getITerms] {
        if {[set net [signal_net $pin]] eq ""} continue
        set name [[$pin getMTerm] getName]
        if {$name eq "D" && [from_input $net]} { return 1 }
        if {[$pin isOutputSignal] && [to_output $net]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Endpoints served by a net
# ------------------------------------------------------------------------------

# Classes of the endpoints that a net reaches through logic: SRAM pins, scan inputs, the data pins of port
# registers and output ports, and the pins of all other registers
proc endpoint_classes {net} {
    if {[dict exists $::served $net]} { return [dict get $::served $net] }
    dict set ::served $net {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found port }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_macro $inst]} {
            lappend found sram
        } elseif {[is_register $inst]} {
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend found scan
            } elseif {[is_port_register $inst]} {
                lappend found port
            } else {
                lappend found other
            }
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [set sink [signal_net $output]] ne ""} {
                    lappend found {*}[endpoint_classes $sink]
                }
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::served $net $found
    return $found
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set from_input [dict create]
set to_output  [dict create]
set served     [dict create]
set counts     [dict create]
foreach class $classes { dict set counts $class 0 }

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {![string match $hold_pattern [$inst getName]]} continue
    set reached {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [set net [signal_net $pin]] ne ""} { set reached [endpoint_classes $net] }
    }
    # A buffer that serves several classes counts once, under the first of them in the table's order.
    set class other
    foreach candidate $classes {
        if {$candidate in $reached} { set class $candidate; break }
    }
    dict incr counts $class
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "hold buffers of $::env(LAYOUT_DEF)"
puts [format "%-16s %8s" class buffers]
foreach class $classes { puts [format "%-16s %8d" [dict get $titles $class] [dict get $counts $class]] }
puts [format "%-16s %8d" total $total]
puts [format "%d of %d placed cells (%.1f%%) are hold buffers" $total $cells [expr {100.0 * $total / max($cells, 1)}]]

# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ==============================================================================

source flow/common.tcl
open_stage global_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }
proc by_y {a b} { expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]} }

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The flops of each chain form a strip across the die; the chain runs down its west half and back up its east half,
# so it starts and ends near the scan pins on the north edge.
proc order_chain {flops} {
    set flops [lsort -command by_x $flops]
    set half  [expr {[llength $flops] / 2}]
    set down  [lsort -decreasing -command by_y [lrange $flops 0 [expr {$half - 1}]]]
    set up    [lsort -increasing -command by_y [lrange $flops $half end]]
    set chain [concat $down $up]

    # A chain must not end on a synchronizer's first stage, whose output would then leave the block unsynchronized.
    set last [lindex $chain end]
    if {[llength $chain] > 1 && [string match {*sync_q\[0\]*} [string map {\\ ""} [$last getName]]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 $last]
    }
    return $chain
}

proc split_even {flops count} {
    set flops [lsort -command by_x $flops]
    set groups {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {[llength $flops] / $count + ($index < [llength $flops] % $count)}]
        lappend groups [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $groups
}

set chains [split_even [scan_flops clk] [expr {$scan_chains - 1}]]
set chains [linsert $chains $apb_scan_chain [scan_flops pclk]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_link_[$inst getId]"]
        $pin connect $net
    }
    return $net
}

foreach flops $chains index [lsearch -all $chains *] {
    set chain [order_chain $flops]
    set from  [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $from
        set from [output_net $inst]
    }

    # The scan output was tied low until now; its tie cell goes with the old net.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $from
    foreach pin [$tied getITerms] { odb::dbInst_destroy [$pin getInst] }
    odb::dbNet_destroy $tied

    puts [format "scan chain %2d: %5d flops, ends at %s" $index [llength $chain] [[lindex $chain end] getName]]
}

save_stage scan_stitch

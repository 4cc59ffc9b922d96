# ==============================================================================
# eco_cells.tcl    Cells of an ECO in fill sites, clocks and chains
# ==============================================================================

proc eco_block {} { ord::get_db_block }
proc eco_dbu {} { [eco_block] getDbUnitsPerMicron }
proc eco_um {value} { expr {$value / double([eco_dbu])} }

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_is_fill {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::filler_cells { if {[string match $pattern $master]} { return 1 } }
    return 0
}

proc eco_output {inst} {
    foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { return $pin } }
    return NULL
}

# ------------------------------------------------------------------------------
# Fill sites
# ------------------------------------------------------------------------------

# Rows within the search height of a point, each with the fill cells that stand in it
proc eco_rows_near {y height} {
    set block [eco_block]
    set rows {}
    foreach row [$block getRows] {
        set row_y [lindex [$row getOrigin] 1]
        if {abs($row_y - $y) <= $height} { dict set rows $row_y [list $row {}] }
    }
    foreach inst [$block getInsts] {
        set row_y [[$inst getBBox] yMin]
        if {![dict exists $rows $row_y] || ![eco_is_fill $inst]} continue
        lassign [dict get $rows $row_y] row fill
        lappend fill $inst
        dict set rows $row_y [list $row $fill]
    }
    return $rows
}

# Stretches of a row covered by abutting fill cells, as {start end fill_cells}
proc eco_free_runs {fill} {
    set runs {}
    set run {}
    foreach cell [lsort -command eco_by_x $fill] {
        set box [$cell getBBox]
        if {$run ne "" && [$box xMin] == [lindex $run 1]} {
            lassign $run start end cells
            set run [list $start [$box xMax] [concat $cells [list $cell]]]
            continue
        }
        if {$run ne ""} { lappend runs $run }
        set run [list [$box xMin] [$box xMax] [list $cell]]
    }
    if {$run ne ""} { lappend runs $run }
    return $runs
}

proc eco_by_x {first second} { expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]} }

# The new cell goes into the free stretch nearest the point, in the row's orientation, with its left edge on a fill
# cell's, so that only its right edge can split a fill cell. The fill it covers is removed, and the site it leaves
# open is filled again after routing.
proc place_in_fill {inst x y} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set best {}
    foreach height {5000 10000 20000 40000} {
        dict for {row_y entry} [eco_rows_near $y $height] {
            lassign $entry row fill_cells
            foreach run [eco_free_runs $fill_cells] {
                lassign $run start end fill
                foreach cell $fill {
                    set left [[$cell getBBox] xMin]
                    if {$left + $width > $end} break
                    set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $left $fill] }
                }
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { error "eco: no fill sites for [$inst getName] near ([eco_um $x], [eco_um $y])" }

    lassign $best cost row left fill
    set right [expr {$left + $width}]
    set removed 0
    foreach cell $fill {
        set box [$cell getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left} {
            odb::dbInst_destroy $cell
            incr removed
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [lindex [$row getOrigin] 1]
    $inst setPlacementStatus PLACED
    puts [format "eco: %s %s at (%.3f, %.3f) %s, %d fill cells removed" [$inst getName] [$master getName] \
        [eco_um $left] [eco_um [lindex [$row getOrigin] 1]] [$row getOrient] $removed]
    return $removed
}

# ------------------------------------------------------------------------------
# Clock and scan enable
# ------------------------------------------------------------------------------

# The buffer that drives a net, where a buffer drives it
proc eco_buffer_driver {net} {
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
    }
    return ""
}

# Whether a net reaches the clock port through buffers alone, so that no clock gate lies above it
proc eco_on_port_tree {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        set buffer [eco_buffer_driver $net]
        if {$buffer eq ""} { return 0 }
        set net [[$buffer findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# The leaf buffer nearest a point among those that clock scan flops straight from the clock port's buffer tree.
# Nets below a clock gate or on another clock are passed over, whatever their names.
proc nearest_leaf_net {clock x y} {
    set leaves [dict create]
    foreach inst [[eco_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} { dict set leaves $net 1 }
    }
    set best {}
    foreach net [dict keys $leaves] {
        set driver [eco_buffer_driver $net]
        if {$driver eq "" || ![eco_on_port_tree $net $clock]} continue
        lassign [eco_centre $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "eco: no leaf buffer of $clock" }
    return [lindex $best 1]
}

# Scan enable as the nearest scan flop gets it
proc nearest_scan_enable {x y skip} {
    set best {}
    foreach inst [[eco_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || $inst in $skip} continue
        lassign [eco_centre $inst] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [[$inst findITerm SE] getNet]] }
    }
    return [lindex $best 1]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The next scan input on a chain after a net, or the scan output port, through buffers and inverters
proc chain_next {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "SI"} { return [$pin getInst] }
        }
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return $port } }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set signals {}
            foreach other [[$pin getInst] getITerms] {
                if {[[$other getMTerm] getSigType] eq "SIGNAL"} { lappend signals $other }
            }
            if {[llength $signals] != 2} continue
            foreach other $signals {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
            }
        }
    }
    return ""
}

# Each chain's flops from scan_in[index] to scan_out[index]
proc scan_chains {count} {
    set block [eco_block]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set port  "scan_out\[$index\]"
        set flops {}
        set next  [chain_next [[$block findBTerm "scan_in\[$index\]"] getNet] $port]
        while {$next ne "" && $next ne $port} {
            lappend flops $next
            set next [chain_next [[$next findITerm QN] getNet] $port]
        }
        if {$next ne $port} { error "eco: chain $index does not reach $port" }
        lappend chains $flops
    }
    return $chains
}

# The new flop goes between two neighbours of a chain that the placer joined directly, at least end_gap flops
# from either end, where it lengthens the chain's wire least.
proc best_link {flop chains candidates end_gap} {
    lassign [eco_centre $flop] x y
    set best {}
    foreach index $candidates {
        set flops [lindex $chains $index]
        for {set position $end_gap} {$position < [llength $flops] - $end_gap} {incr position} {
            set before [lindex $flops [expr {$position - 1}]]
            set after  [lindex $flops $position]
            set net    [[$before findITerm QN] getNet]
            if {[[$after findITerm SI] getNet] ne $net} continue
            lassign [eco_centre $before] before_x before_y
            lassign [eco_centre $after] after_x after_y
            set detour [expr {hypot($before_x - $x, $before_y - $y) + hypot($after_x - $x, $after_y - $y)
                              - hypot($after_x - $before_x, $after_y - $before_y)}]
            if {$best eq "" || $detour < [lindex $best 0]} { set best [list $detour $index $position $before $after] }
        }
    }
    if {$best eq ""} { error "eco: no chain link for [$flop getName]" }
    return [lrange $best 1 end]
}

# The flop takes the link's net on its scan input and drives the next flop's scan input from its own output.
proc splice_into_chain {flop before after} {
    set link [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    [$flop findITerm SI] connect $link
    [$after findITerm SI] connect [[$flop findITerm QN] getNet]
}

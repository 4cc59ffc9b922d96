# ==============================================================================
# clone.tcl    Register clones by placed location and timing
# ==============================================================================

# Sourced by the global placement stage, with the placed design timed. A register is cloned where it drives more
# than max_fanout sinks, or where its worst path has less slack than setup_margin and it drives at least
# clone_min_sinks, since a smaller load gains little from a split and is left to the repair's sizing.
set clone_scopes    {u_search u_update}
set clone_min_sinks 8

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sinks through buffers and inverters
# ------------------------------------------------------------------------------

proc passes_on {inst} {
    expr {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]}
}

proc output_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

# Each sink comes with the buffers and inverters on its way from the register, nearest first. The scan input
# of a flop is no sink, since the chains are stitched afresh after this pass.
proc sinks_of {net {path {}}} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SI"} continue
        set inst [$pin getInst]
        if {[passes_on $inst]} {
            set output [output_pin $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[sinks_of [$output getNet] [concat $path [list $inst]]]
            }
        } else {
            lappend found [list $pin $path]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} { lappend found [list $port $path] }
    }
    return $found
}

proc location {object} {
    if {[$object getObjectType] eq "dbBTerm"} {
        set box [$object getBBox]
    } else {
        set box [[$object getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [location [lindex $sink 0]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# ------------------------------------------------------------------------------
# Groups by location
# ------------------------------------------------------------------------------

# Halves the sinks across the longer side of their spread, in proportion to the groups each half is to hold.
proc split_by_location {sinks count} {
    if {$count == 1} { return [list $sinks] }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [location [lindex $sink 0]] x y
        lappend xs $x
        lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach sink $sinks x $xs y $ys { lappend keyed [list [expr {$wide ? $x : $y}] $sink] }
    set sinks [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

    set first [expr {$count / 2}]
    set cut   [expr {[llength $sinks] * $first / $count}]
    concat [split_by_location [lrange $sinks 0 [expr {$cut - 1}]] $first] \
           [split_by_location [lrange $sinks $cut end] [expr {$count - $first}]]
}

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# The equivalence job finds each register copy by this name and folds it into its source.
proc free_name {base} {
    set index 1
    while {[$::block findInst "${base}_clone$index"] ne "NULL"} { incr index }
    return "${base}_clone$index"
}

# A copy takes the connections of its original but the output and the scan input, or takes its signal input from
# the given net, and drives a net of its own. It is placed with its centre on the given point.
proc copy_cell {original point {input_net ""}} {
    set copy [odb::dbInst_create $::block [$original getMaster] [free_name [$original getName]]]
    foreach pin [$original getITerms] {
        set name [[$pin getMTerm] getName]
        if {[$pin isOutputSignal] || $name eq "SI" || [$pin getNet] eq "NULL"} continue
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        set net [expr {$input_net ne "" && [$pin isInputSignal] ? $input_net : [$pin getNet]}]
        [$copy findITerm $name] connect $net
    }
    set net [odb::dbNet_create $::block "[$copy getName]_out"]
    [output_pin $copy] connect $net

    lassign $point x y
    set master [$copy getMaster]
    $copy setOrient [$original getOrient]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    return $copy
}

proc sinks_through {group inst} {
    lmap sink $group { expr {[lsearch -exact [lindex $sink 1] $inst] >= 0 ? $sink : [continue]} }
}

# Buffers and inverters of the original's tree that lost every sink are removed, deepest first.
proc prune {cells} {
    foreach inst [lreverse $cells] {
        set net [[output_pin $inst] getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# The original keeps the group nearest to it and stays where it is. Every other group gets a copy of the register
# and of each buffer and inverter on its sinks' way, and each copy stands at the centroid of the sinks it drives.
proc clone_register {register groups} {
    lassign [location [$register findITerm QN]] home_x home_y
    set distances {}
    foreach group $groups {
        lassign [centroid $group] x y
        lappend distances [expr {abs($x - $home_x) + abs($y - $home_y)}]
    }
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]

    set tree {}
    set copies 0
    foreach group $groups index [lsearch -all $groups *] {
        if {$index == $nearest} continue
        set clone [copy_cell $register [centroid $group]]
        incr copies
        set drivers [dict create]
        foreach sink $group {
            lassign $sink pin path
            set net [[output_pin $clone] getNet]
            foreach inst $path {
                if {[lsearch -exact $tree $inst] < 0} { lappend tree $inst }
                if {![dict exists $drivers $inst]} {
                    set copy [copy_cell $inst [centroid [sinks_through $group $inst]] $net]
                    dict set drivers $inst [[output_pin $copy] getNet]
                    incr copies
                }
                set net [dict get $drivers $inst]
            }
            $pin disconnect
            $pin connect $net
        }
    }
    prune $tree
    return $copies
}

# ------------------------------------------------------------------------------
# Registers over the limit or on critical paths
# ------------------------------------------------------------------------------

proc in_scope {name} {
    foreach scope $::clone_scopes {
        if {[string first $scope. $name] == 0} { return 1 }
    }
    return 0
}

set candidates {}
set checked 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![in_scope [string map {\\ ""} [$inst getName]]]} continue
    incr checked
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set sinks [sinks_of $net]
    set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slack_max]
    if {[llength $sinks] > $max_fanout} {
        set count [expr {([llength $sinks] + $max_fanout - 1) / $max_fanout}]
    } elseif {$slack < $setup_margin && [llength $sinks] >= $clone_min_sinks} {
        set count 2
    } else {
        continue
    }
    lappend candidates [list $inst $sinks $slack $count]
}
if {$checked == 0} { error "clone: no register found in $clone_scopes" }

# ------------------------------------------------------------------------------
# Cloning
# ------------------------------------------------------------------------------

set cloned 0
set copies 0
foreach candidate $candidates {
    lassign $candidate inst sinks slack count
    set groups [split_by_location $sinks $count]
    set sizes  [lmap group $groups {llength $group}]
    incr copies [clone_register $inst $groups]
    incr cloned
    puts [format "clone: %s, %d sinks, slack %.1f ps, %d groups of %s" \
              [string map {\\ ""} [$inst getName]] [llength $sinks] $slack $count [join $sizes /]]
}
if {$cloned > 0} {
    global_connect
    check_supply_pins
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set largest 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![in_scope [string map {\\ ""} [$inst getName]]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} { set largest [expr {max($largest, [llength [sinks_of $net]])}] }
}
puts "clone: $checked registers in $clone_scopes, $cloned cloned, $copies cells added, largest fanout $largest sinks"
if {$largest > $max_fanout} { error "clone: a register still drives $largest sinks, over $max_fanout" }

# ==============================================================================
# check_floorplan.tcl    Outline, macros, pins and layers of tnr
# ==============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DEF and the kit's LEF set
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

set failures 0
proc verdict {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc centre_x {inst} { set box [$inst getBBox]; expr {([$box xMin] + [$box xMax]) / 2} }
proc centre_y {inst} { set box [$inst getBBox]; expr {([$box yMin] + [$box yMax]) / 2} }

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Side of the macro (west or east) on which its signal pins lie, from their placed shapes
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set west 0
    set east 0
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$pin getAvgXY] found x y
        if {$x < $middle} { incr west } else { incr east }
    }
    expr {$west > $east ? "west" : "east"}
}

# ------------------------------------------------------------------------------
# Floorplan as synthesized
# ------------------------------------------------------------------------------

read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - 53.0) <= 1.0}] [format "starting utilization %.1f%% (53 +-1)" $utilization]

set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio - 1.5) <= 0.02}] [format "core %.1f x %.1f um, aspect %.2f (1.5)" \
    [microns [$core dx]] [microns [$core dy]] $ratio]

# Halos: no row comes within 2 um of a macro
foreach inst [macros] {
    set box [$inst getBBox]
    set closest 1e9
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set dx [expr {max(0, max([$rbox xMin] - [$box xMax], [$box xMin] - [$rbox xMax]))}]
        set dy [expr {max(0, max([$rbox yMin] - [$box yMax], [$box yMin] - [$rbox yMax]))}]
        set closest [expr {min($closest, max($dx, $dy))}]
    }
    verdict [expr {[microns $closest] >= 2.0}] [format "halo of %s: %.2f um" [$inst getName] [microns $closest]]
}

# Keep-outs: a blockage in front of every macro's pin edge
foreach inst [macros] {
    set box  [$inst getBBox]
    set side [pin_side $inst]
    set edge [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin] &&
            abs(($side eq "east" ? [$bbox xMin] : [$bbox xMax]) - $edge) < 3 * [$block getDbUnitsPerMicron]} {
            set covered 1
        }
    }
    verdict $covered "keep-out in front of [$inst getName] ($side pins)"
}

# Macro groups and the side their pins face
set window_middle 0
foreach inst [macros] { if {[string match *u_window* [$inst getName]]} { incr window_middle [centre_x $inst] } }
set window_middle [expr {$window_middle / 2}]
set history_middle {}
foreach inst [macros] { if {[string match *u_history* [$inst getName]]} { lappend history_middle [centre_x $inst] } }
set history_middle [expr {([tcl::mathfunc::min {*}$history_middle] + [tcl::mathfunc::max {*}$history_middle]) / 2}]

foreach inst [macros] {
    set name [$inst getName]
    set x    [centre_x $inst]
    switch -glob $name {
        *u_input*   { set facing east }
        *u_window*  { set facing [expr {$x < $window_middle ? "east" : "west"}] }
        *u_history* { set facing [expr {$x < $history_middle ? "east" : "west"}] }
        default     { set facing none }
    }
    verdict [expr {[pin_side $inst] eq $facing}] "$name pins face [pin_side $inst] (expected $facing)"
}

# Positions as fractions of the die: each input buffer, and the centres of the window pair and the history cluster
set die [$block getDieArea]
set clusters {window {} history {}}
foreach inst [macros] {
    set name [$inst getName]
    set x [expr {double([centre_x $inst]) / [$die dx]}]
    set y [expr {double([centre_y $inst]) / [$die dy]}]
    switch -glob $name {
        *u_input*   { verdict [expr {$x < 0.15}] "$name lies near the west edge" }
        *u_window*  { dict lappend clusters window [list $x $y] }
        *u_history* { dict lappend clusters history [list $x $y] }
        default     { verdict 0 "$name belongs to a known group" }
    }
}
proc mean {points index} {
    expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point $index }]] / [llength $points]}
}
dict with clusters {
    set x [mean $window 0]
    set y [tcl::mathfunc::max {*}[lmap point $window { lindex $point 1 }]]
    verdict [expr {$x < 0.5 && $y < 0.5}] [format "window pair centred at %.2f of the width, south half" $x]
    set x [mean $history 0]
    set y [mean $history 1]
    verdict [expr {$x > 0.6 && $y < 0.5}] [format "history cluster centred at %.2f, %.2f of the die, south-east" $x $y]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_groups {
    west  {in_*}
    south {win_* hist_*}
    east  {out_*}
    north {p* clk rst_n scan_*}
}
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge ""
    dict for {side patterns} $pin_groups {
        foreach pattern $patterns { if {$edge eq "" && [string match $pattern $name]} { set edge $side } }
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            switch $edge {
                west  { set ok [expr {[$shape xMin] == [$die xMin]}] }
                east  { set ok [expr {[$shape xMax] == [$die xMax]}] }
                south { set ok [expr {[$shape yMin] == [$die yMin]}] }
                north { set ok [expr {[$shape yMax] == [$die yMax]}] }
                default { set ok 0 }
            }
            if {!$ok || $layer ni [dict get $edge_layers $edge]} { lappend misplaced "$name ($layer)" }
        }
    }
}
verdict [expr {![llength $misplaced]}] "pins on their edges and layers [lrange $misplaced 0 4]"

# ------------------------------------------------------------------------------
# Routing layers in the flow settings
# ------------------------------------------------------------------------------

set settings [open flow/common.tcl]
set text [read $settings]
close $settings
foreach kind {signal clock} {
    set ok [regexp "set ${kind}_layers +M(\[0-9\])-M(\[0-9\])" $text -> low high]
    verdict [expr {$ok && $low >= 1 && $high <= 7}] "$kind routing layers M$low-M$high within M1-M7"
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]

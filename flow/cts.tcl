# ==============================================================================
# cts.tcl    Clock trees, SRAM clock leaves and timing repair
# ==============================================================================

# The clk tree starts at its pin in the middle of the north edge and is built of LVT buffers, BUFx24 at the root and
# BUFx8 to BUFx16f below, estimated on M5 wire and bounded to 40 ps of skew. The SRAMs stay off the tree while it is
# built, since the tree builder would put them on a macro tree of their own that arrives far ahead of the registers.
# Each is then hung on a buffer of its own, driven from the input of the leaf buffer nearest its clock pin, so that
# it is clocked with the registers around it. The port registers of the west, south and east edges are sinks of the
# same balanced tree, which keeps them within its skew of the mean arrival. SLVT stays barred from the tree, since
# LVT meets the 350 ps of insertion. pclk gets a tree of its own the same way. Setup is repaired with SS and FF
# loaded together, and hold last, at each corner in a session of its own.

source flow/common.tcl
open_stage detail_place 1 $timing_corners

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform estimates clock wire at 51 ohm/um, well above M5's 19, on which the tree is routed.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    if {$pin eq "NULL"} { error "clock: [$inst getName] has no pin $sram_clock_pin" }
    dict set srams [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

set_dont_use [concat $::env(DONT_USE_CELLS) $slvt_cells]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts

# ------------------------------------------------------------------------------
# SRAM clock leaves
# ------------------------------------------------------------------------------

proc pin_location {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of a tree: buffers that drive a register's clock pin, found by walking down from the root net.
proc clock_leaves {net} {
    set leaves {}
    set below {}
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getIoType] ne "INPUT"} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match {BUF*} $master]} {
            lappend below $inst
        } elseif {[string match {SDF*} $master]} {
            return [list [[$net getFirstOutput] getInst]]
        }
    }
    foreach inst $below {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend leaves {*}[clock_leaves [$pin getNet]] }
        }
    }
    return $leaves
}

set leaves [clock_leaves [[$block findBTerm clk] getNet]]
puts "clock: [llength $leaves] leaf buffers on clk"

dict for {name net_name} $srams {
    set inst [$block findInst $name]
    set pin  [$inst findITerm $sram_clock_pin]
    lassign [pin_location $pin] pin_x pin_y

    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign [pin_location [$leaf findITerm A]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} { set best $distance; set nearest $leaf }
    }
    $pin connect [[$nearest findITerm A] getNet]

    # The buffer stands just outside the halo, on the side of the macro that carries its pins.
    set box [$inst getBBox]
    set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {([$box xMin] - $offset) / double($dbu)}]
    } else {
        set x [expr {([$box xMax] + $offset) / double($dbu)}]
    }
    set y [expr {$pin_y / double($dbu)}]
    insert_buffer -buffer_cell [get_lib_cells */[[$nearest getMaster] getName]] \
        -load_pins [get_pins $name/$sram_clock_pin] -location [list $x $y] \
        -buffer_name sram_clock_buf -net_name sram_clock
    puts [format "clock: %s on its own buffer, fed beside %s (%.1f um away)" $name [$nearest getName] \
              [expr {$best / double($dbu)}]]
    set old_net [$block findNet $net_name]
    if {[$old_net getITerms] eq "" && [$old_net getBTerms] eq ""} { odb::dbNet_destroy $old_net }
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree stands, so the constraints are read again,
# with the wires estimated first as sign-off has them.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# scan_en, constant in the functional mode, keeps its buffer tree only under the fanout limit.
set_max_fanout $max_fanout [current_design]
repair_design
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $setup_margin
return_spare_slvt
set_dont_use [concat $::env(DONT_USE_CELLS) $slvt_cells]
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement
global_connect
check_supply_pins
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock and setup reports
# ------------------------------------------------------------------------------

file mkdir $build/reports
set report $build/reports/cts_timing.rpt
foreach corner $timing_corners {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $report

# ------------------------------------------------------------------------------
# Hold repair, one corner a session
# ------------------------------------------------------------------------------

# Each pass repairs what FF, TT and SS find in turn, each session on the database that the one before it saved:
# endpoints under the hold margin, and slew, load or fanout, which a repair at FF alone can break at SS. The first
# pass is followed by the removal of hold buffers without a cause, and the passes go on until one finds nothing.
file mkdir $build/hold
set work $build/hold/cts.odb
write_db $work
write_def [file rootname $work].def

for {set round 1} {$round <= $hold_rounds} {incr round} {
    set violations 0
    foreach corner $hold_corners {
        set figures [corner_session cts_${corner}_$round $corner $work placement {
            record_timing ""
            set electrical [electrical_violations]
            record_figure electrical $electrical
            if {[hold_misses] > 0 || $electrical > 0} {
                if {$electrical > 0} { repair_design }
                record_figure inserted [llength [repair_hold]]
                detailed_placement
                check_placement
                record_timing after_
                save_work
            }
            report_hold_paths cts
        }]
        incr violations [expr {[dict get $figures misses] + [dict get $figures electrical]}]
    }
    if {$violations == 0} break

    # Buffers that FF can spare are tried at TT, and those that TT can spare too at SS, which takes them out. Taking
    # out fewer buffers only leaves more delay, so the corners before keep their margin.
    if {$round == 1} {
        trim_in_sessions cts $work placement {
            trim_hold_buffers $::previous
            if {$::last} {
                check_placement
                record_timing ""
                save_work
            }
        }
    }
}
if {$violations > 0} { puts "hold: $violations violations found in the last of $hold_rounds passes" }

# ------------------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------------------

file rename -force $work $build/cts.odb
file rename -force [file rootname $work].def $build/cts.def

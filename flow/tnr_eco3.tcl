# ==============================================================================
# tnr_eco3.tcl    ECO 3 on release 1.2: status held through an APB reset
# ==============================================================================

source flow/common.tcl
source flow/eco_cells.tcl
file mkdir $build/reports $build/hold

set frozen   $::env(FROZEN_BUILD)
set work     $build/hold/tnr_eco3.odb
set inverter INVx1_ASAP7_75t_R
set or_gate  OR2x2_ASAP7_75t_R
set and_gate AND2x2_ASAP7_75t_R

read_timing_views
read_db $frozen/final.odb
source $::env(KIT_RC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the 1.2 layout" }
    return $inst
}

proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }

proc new_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    return $inst
}

# ------------------------------------------------------------------------------
# 1.2 logic found by query
# ------------------------------------------------------------------------------

# Registers of the status crossing's clk side, each with the name of its new gate
set registers {
    {u_status_sync.quiet_q[0]$_DFFE_PP_} eco3_quiet_hold_0
    {u_status_sync.quiet_q[1]$_DFFE_PP_} eco3_quiet_hold_1
    {u_status_sync.quiet_q[2]$_DFFE_PP_} eco3_quiet_hold_2
    {u_status_sync.quiet_q[3]$_DFFE_PP_} eco3_quiet_hold_3
    {u_status_sync.launch_q$_DFF_P_}     eco3_launch_hold
    {u_status_sync.req_q$_DFFE_PP_}      eco3_request_hold
}

# The synchronizer of presetn in clk that ECO 1 added. Its last stage has only QN, so the synchronizer's output is
# the net of the one inverter on that stage's output, and the commit gate is among that net's loads.
set release_stage [find_inst {u_cfg_sync.u_apb_release_sync.sync_q[1]$_DFF_P_}]
set release_n_net [[$release_stage findITerm QN] getNet]
set release_inverters {}
foreach pin [$release_n_net getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SI"} continue
    set inst [$pin getInst]
    if {[string match INV* [[$inst getMaster] getName]]} { lappend release_inverters $inst }
}
if {[llength $release_inverters] != 1} {
    error "eco: [llength $release_inverters] inverters after the presetn synchronizer, expected 1"
}
set release_driver [eco_output [lindex $release_inverters 0]]
set released_net   [$release_driver getNet]
set commit_pins    [lmap pin [$released_net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
puts "eco: synchronizer output [$released_net getName] with [llength $commit_pins] loads:\
      [join [lmap pin $commit_pins { format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName] }] {, }]"

# The value that each register's D takes in the core's reset, read by the timer's constant propagation with
# rst_n low and each stage of the core reset's synchronizer at the value that it holds in reset. A register held
# at 1 in reset gets an OR gate with the APB side's reset, one held at 0 an AND gate with the release.
set_case_analysis 0 [get_ports rst_n]
foreach name {{u_rst_sync.u_sync.sync_q[0]$_DFF_P_} {u_rst_sync.u_sync.sync_q[1]$_DFF_P_} u_rst_sync.delay_q$_DFF_P_} {
    set stage [get_cells $name]
    set value [sta::pin_sim_logic_value [get_pins -of_objects $stage -filter "lib_pin_name == D"]]
    if {$value ni {0 1}} { error "eco: $name has no constant D in reset ($value)" }
    set_case_analysis [expr {1 - $value}] [get_pins -of_objects $stage -filter "lib_pin_name == QN"]
}
set forced {}
foreach {name gate} $registers {
    set value [sta::pin_sim_logic_value [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == D"]]
    if {$value ni {0 1}} { error "eco: $name has no constant D in reset ($value)" }
    dict set forced $name $value
    puts "eco: $name D reads $value in reset"
}

# ------------------------------------------------------------------------------
# New cells in fill sites beside their registers
# ------------------------------------------------------------------------------

global_route -start_incremental

set apb_reset_net [new_net eco3_apb_in_reset]
set reset_turn    [new_cell $inverter eco3_apb_reset_inverter]
[$reset_turn findITerm A] connect $released_net
[$reset_turn findITerm Y] connect $apb_reset_net

set new_cells [list $reset_turn]
set d_nets    {}
set held_nets {}
set removed_fill 0
foreach {name gate_name} $registers {
    set register [find_inst $name]
    set d_pin    [$register findITerm D]
    set d_net    [$d_pin getNet]
    if {[dict get $forced $name]} {
        set gate [new_cell $or_gate $gate_name]
        [$gate findITerm B] connect $apb_reset_net
    } else {
        set gate [new_cell $and_gate $gate_name]
        [$gate findITerm B] connect $released_net
    }
    set held_net [new_net ${gate_name}_d]
    lappend d_nets $d_net
    lappend held_nets $held_net
    $d_pin disconnect
    [$gate findITerm A] connect $d_net
    [$gate findITerm Y] connect $held_net
    $d_pin connect $held_net
    lassign [eco_centre $register] x y
    incr removed_fill [place_in_fill $gate $x $y]
    lappend new_cells $gate
}

# The inverter goes among the OR gates it drives.
set points [lmap pin [$apb_reset_net getITerms] { if {[$pin isInputSignal]} { eco_centre [$pin getInst] } else continue }]
set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
incr removed_fill [place_in_fill $reset_turn $x $y]

global_connect
check_supply_pins

# Every net that the change touches is routed at three times the minimum spacing, so that its new wires add little
# coupling to the 1.2 wires beside them. At the minimum spacing the rerouted D nets ran on the tracks next to the clock
# leaf of the status registers, whose load grew by 0.027 fF, and a hold path of that leaf at FF lost 0.013 ps.
create_ndr -name eco3_spacing -spacing *3
set touched [concat [list $released_net $apb_reset_net] $d_nets $held_nets]
foreach net $touched { assign_ndr -ndr eco3_spacing -net [$net getName] }
puts "eco: [llength $touched] nets routed at three times the minimum spacing"

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

global_route -end_incremental
route_and_fill tnr_eco3_drc.rpt
write_db $work
write_def [file rootname $work].def
puts "eco: [llength $new_cells] cells added, $removed_fill fill cells removed"

# ------------------------------------------------------------------------------
# Timing, one corner a session
# ------------------------------------------------------------------------------

# Each corner is extracted and judged in a session of its own, FF first, as in ECO 1. A miss is repaired with every
# cell held as it is, so only new buffers are added, each in the fill sites nearest the spot the repair chose. The
# commit gate's inputs are timed in every session, to be set beside 1.2's. A hold buffer in front of the commit gate
# would slow the commit take, so every session also checks that the gate is still driven by the synchronizer's
# inverter, which leaves any repair buffer on the new branch.
set commit_names [lmap pin $commit_pins { format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName] }]
set repair [string map [list @COMMIT@ [list $commit_names] @DRIVER@ [[lindex $release_inverters 0] getName]] {
    source flow/eco_cells.tcl
    record_timing ""
    set commit [get_pins @COMMIT@]
    record_figure commit_setup [format %.1f [get_property [lindex [find_timing_paths -through $commit -path_delay max] 0] slack]]
    record_figure commit_hold [format %.1f [get_property [lindex [find_timing_paths -through $commit -path_delay min] 0] slack]]
    set electrical [electrical_violations]
    record_figure electrical $electrical
    set added 0
    if {[hold_misses] > 0 || [worst_slack -max] < 0 || $electrical > 0} {
        set before [dict create]
        foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
        set_dont_touch [get_cells *]
        global_route -start_incremental
        if {$electrical > 0} { repair_design }
        if {[worst_slack -max] < 0} { repair_timing -setup -setup_margin 0 }
        repair_timing -hold -hold_margin $::hold_margin
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            lassign [eco_centre $inst] x y
            place_in_fill $inst $x $y
            incr added
        }
        global_route -end_incremental
        route_and_fill tnr_eco3_drc.rpt
        save_work
    }
    record_figure inserted $added
    set moved 0
    foreach pin [get_pins @COMMIT@] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[get_full_name [get_cells -of_objects $driver]] ne {@DRIVER@}} { incr moved }
    }
    record_figure commit_driver_changed $moved
    report_hold_paths tnr_eco3
}]

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set violations 0
    foreach corner $hold_corners {
        set figures [corner_session tnr_eco3_${corner}_$round $corner $work extracted $repair]
        incr violations [dict get $figures inserted]
        incr violations [dict get $figures commit_driver_changed]
        incr violations [expr {[dict get $figures misses] + [dict get $figures electrical]}]
        if {[dict get $figures setup] < 0} { incr violations }
    }
    if {$violations == 0} break
}

# A miss that the rounds leave stops the stage, with the work database kept for a look.
if {$violations > 0} { error "eco: violations left after $eco_rounds rounds, see $work" }

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

foreach suffix {odb def} {
    file rename -force [file rootname $work].$suffix $build/final.$suffix
}

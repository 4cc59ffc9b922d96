# ==============================================================================
# tnr_eco1.tcl    ECO 1 on the released layout: APB reset seen in clk
# ==============================================================================

source flow/common.tcl
source flow/eco_cells.tcl
file mkdir $build/reports $build/hold

set frozen   $::env(FROZEN_BUILD)
set work     $build/hold/tnr_eco1.odb
set flop     SDFHx1_ASAP7_75t_R
set inverter INVx1_ASAP7_75t_R
set and_gate AND2x2_ASAP7_75t_R
set aoi_gate AOI21x1_ASAP7_75t_R
set end_gap  10

read_timing_views
read_db $frozen/final.odb
source $::env(KIT_RC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the released layout" }
    return $inst
}

proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }

proc new_cell {master name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    return $inst
}

# ------------------------------------------------------------------------------
# Released logic found by query
# ------------------------------------------------------------------------------

# The request synchronizer's last stage has only QN, so the synchronized request is the net of the one inverter on
# it, and every load of the request is behind that inverter.
set request_stage [find_inst {u_cfg_sync.u_req_sync.sync_q[1]$_DFF_P_}]
set request_n_net [[$request_stage findITerm QN] getNet]
set inverters {}
foreach pin [$request_n_net getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SI"} continue
    if {![string match INV* [[[$pin getInst] getMaster] getName]]} {
        error "eco: the request synchronizer also drives [[$pin getInst] getName]"
    }
    lappend inverters [$pin getInst]
}
if {[llength $inverters] != 1} { error "eco: [llength $inverters] inverters after the request synchronizer, expected 1" }
set request_net   [[eco_output [lindex $inverters 0]] getNet]
set request_loads [lmap pin [$request_net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
puts "eco: synchronized request [$request_net getName] with [llength $request_loads] loads"

# The acknowledge's next state is the one load of the request that reaches the acknowledge register's D.
set ack_stage [find_inst {u_cfg_sync.ack_q$_DFF_P_}]
set ack_n_net [[$ack_stage findITerm QN] getNet]
set ack_input ""
foreach pin $request_loads {
    if {[[eco_output [$pin getInst]] getNet] eq [[$ack_stage findITerm D] getNet]} { set ack_input $pin }
}
if {$ack_input eq ""} { error "eco: no load of the request drives the acknowledge register" }
set take_loads [lsearch -all -inline -not -exact $request_loads $ack_input]
puts "eco: acknowledge next state through [[$ack_input getInst] getName], commit take through [llength $take_loads] loads"

# The APB reset pin after its input buffer, as the pclk synchronizer's first stage takes it
set apb_first    [find_inst {u_prst_sync.u_sync.sync_q[0]$_DFF_P_}]
set presetn_net  [[$apb_first findITerm D] getNet]
puts "eco: presetn reaches the synchronizers on [$presetn_net getName]"

lassign [eco_centre $request_stage] target_x target_y

# ------------------------------------------------------------------------------
# New cells in fill sites beside the crossing's clk side
# ------------------------------------------------------------------------------

global_route -start_incremental

# Register names as synthesis of the patched RTL gives them, escaped as the released layout stores them
set first_stage  [new_cell $flop {u_cfg_sync.u_apb_release_sync.sync_q\[0\]$_DFF_P_}]
set first_turn   [new_cell $inverter eco1_release_inverter_0]
set second_stage [new_cell $flop {u_cfg_sync.u_apb_release_sync.sync_q\[1\]$_DFF_P_}]
set second_turn  [new_cell $inverter eco1_release_inverter_1]
set gate         [new_cell $and_gate eco1_request_gate]
set hold_gate    [new_cell $aoi_gate eco1_ack_gate]
set new_cells    [list $first_stage $first_turn $second_stage $second_turn $gate $hold_gate]

set removed_fill 0
foreach inst $new_cells {
    incr removed_fill [place_in_fill $inst $target_x $target_y]
}

# ------------------------------------------------------------------------------
# Synchronizer of presetn and the request gate
# ------------------------------------------------------------------------------

set first_out    [new_net eco1_apb_release_q0_n]
set second_in    [new_net eco1_apb_release_d1]
set second_out   [new_net eco1_apb_release_q1_n]
set released_net [new_net eco1_apb_released]
set open_net     [new_net eco1_req_open]
set ack_next     [new_net eco1_ack_next]

[$first_stage findITerm D] connect $presetn_net
[$first_stage findITerm QN] connect $first_out
[$first_turn findITerm A] connect $first_out
[$first_turn findITerm Y] connect $second_in
[$second_stage findITerm D] connect $second_in
[$second_stage findITerm QN] connect $second_out
[$second_turn findITerm A] connect $second_out
[$second_turn findITerm Y] connect $released_net

# The commit take moves behind the gate. The acknowledge rises only with the gate open, and once up follows the
# request alone: (apb_released | ack_q) & req_sync, from the three registers' inverted outputs.
foreach pin $take_loads {
    $pin disconnect
    $pin connect $open_net
}
[$gate findITerm A] connect $request_net
[$gate findITerm B] connect $released_net
[$gate findITerm Y] connect $open_net

$ack_input disconnect
$ack_input connect $ack_next
[$hold_gate findITerm A1] connect $second_out
[$hold_gate findITerm A2] connect $ack_n_net
[$hold_gate findITerm B] connect $request_n_net
[$hold_gate findITerm Y] connect $ack_next

# ------------------------------------------------------------------------------
# Clock, scan enable and chains
# ------------------------------------------------------------------------------

foreach stage [list $first_stage $second_stage] {
    lassign [eco_centre $stage] x y
    set leaf [nearest_leaf_net clk $x $y]
    [$stage findITerm CLK] connect $leaf
    [$stage findITerm SE] connect [nearest_scan_enable $x $y [list $first_stage $second_stage]]
    puts "eco: [$stage getName] clocked from [$leaf getName]"
}

# Each new flop joins a different clk chain of the shortest length, so the chains stay within one flop of each other.
set chains  [scan_chains $scan_chains]
set lengths [lmap flops $chains { llength $flops }]
set core    [lreplace $lengths $apb_scan_chain $apb_scan_chain]
set shortest [tcl::mathfunc::min {*}$core]
set candidates {}
foreach index [lsearch -all -exact $lengths $shortest] {
    if {$index != $apb_scan_chain} { lappend candidates $index }
}
foreach stage [list $first_stage $second_stage] {
    lassign [best_link $stage $chains $candidates $end_gap] index position before after
    splice_into_chain $stage $before $after
    set candidates [lsearch -all -inline -not -exact $candidates $index]
    puts "eco: [$stage getName] joins chain $index of $shortest flops at position $position, between [$before getName] and [$after getName]"
}

global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

global_route -end_incremental
route_and_fill tnr_eco1_drc.rpt
write_db $work
write_def [file rootname $work].def
puts "eco: [llength $new_cells] cells added, $removed_fill fill cells removed"

# ------------------------------------------------------------------------------
# Timing, one corner a session
# ------------------------------------------------------------------------------

# As in the released flow's last stage, each corner is extracted and judged in a session of its own, FF first. A
# corner that finds hold under the margin, negative setup, or a slew, load or fanout miss repairs it with every
# released cell held as it is, so only new buffers are added, and each goes into the fill sites nearest the spot
# the repair chose. The rounds end when no corner finds anything.
set repair {
    source flow/eco_cells.tcl
    record_timing ""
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
        route_and_fill tnr_eco1_drc.rpt
        save_work
    }
    record_figure inserted $added
    report_hold_paths tnr_eco1
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set violations 0
    foreach corner $hold_corners {
        set figures [corner_session tnr_eco1_${corner}_$round $corner $work extracted $repair]
        incr violations [dict get $figures inserted]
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

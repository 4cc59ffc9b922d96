# ==============================================================================
# flow_late_port_clock.tcl    Bad clock: a port register clocked 8 buffers late
# ==============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(GOOD_DEF)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set flop   [$block findInst {u_input.in_pixel_q\[0\]$_DFF_P_}]
set pin    [$flop findITerm CLK]
set from   [$pin getNet]
$pin disconnect

set location [$flop getLocation]
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_buf_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from
    set from [odb::dbNet_create $block late_clock_net_$index]
    [$buffer findITerm Y] connect $from
}
$pin connect $from
write_def $::env(BAD_DEF)

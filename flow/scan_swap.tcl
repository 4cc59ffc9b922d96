# ==============================================================================
# scan_swap.tcl    Plain flops swapped for their scan twins
# ==============================================================================

# The constraints name registers by instance, so they are read only once the swap is done, in the next stage.
source flow/common.tcl
open_stage taps 0

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# DFFHQNxN becomes SDFHxN of the same threshold (DFFLQN likewise SDFL); SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge size threshold]} continue
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$threshold]

    set name  [$inst getName]
    set nets  {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
global_connect
check_supply_pins

save_stage scan_swap

# ==============================================================================
# flow_loose_reset.tcl    Bad base layout: core reset delay stage left open
# ==============================================================================

# A copy of the 1.2 final database in which the delay stage of the core reset's synchronizer has lost its D net, so
# that no register of the status crossing has a known value in reset. The ECO 3 stage reads the value that each
# register must be held at from that reset, and must stop.
read_db $::env(GOOD_BUILD)/final.odb

set block [ord::get_db_block]
set stage [$block findInst {u_rst_sync.delay_q$_DFF_P_}]
if {$stage eq "NULL"} { error "flow_loose_reset: no delay stage in $::env(GOOD_BUILD)/final.odb" }
puts "flow_loose_reset: [$stage getName] D taken off [[[$stage findITerm D] getNet] getName]"
[$stage findITerm D] disconnect

file mkdir $::env(CASE_BUILD)
write_db $::env(CASE_BUILD)/final.odb
write_def $::env(CASE_BUILD)/final.def

# ==============================================================================
# synth.tcl    Synthesis of tnr at the slow corner
# ==============================================================================

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells first: the first file sets the units (ps, fF), the SRAM views are in ns and pF.
read_liberty {*}$::env(CELL_LIBS_SLOW)
read_liberty {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Flops without a scan twin, latches and weak cells stay out, so every register can be swapped for SDFH later.
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The SRAMs' simulation models are among the sources; the macros stay instances of their Liberty cells.
set rtl_options {}
foreach folder $::env(RTL_INCLUDE) { lappend rtl_options -include $folder }
foreach macro $::env(MACROS) { lappend rtl_options -blackbox $macro }
read_rtl -top $::env(TOP) {*}$rtl_options {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $::env(SYNTH_STAGES)
report_results
write_netlist -flat $::env(SYNTH_NETLIST)

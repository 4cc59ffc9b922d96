# ==============================================================================
# tnr_eco3.toml    Sign-off configuration of ECO 3 on the tnr block
# ==============================================================================

include = "signoff/tnr_eco3.limits.toml"
design  = "eco/tnr_eco3.json"
patience = 3

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

# The ECO's own build and the build of release 1.2 that it starts from (-D build=... -D frozen=...)
[vars]
build  = "build/tnr_eco3"
frozen = "build/tnr_eco2"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/tnr.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The change adds gates in fill sites in front of the D pins of the status crossing's clk-side registers, so those
# registers' next-state logic changes. It also takes the APB side's release from the configuration crossing's
# synchronizer, whose output net gains loads; the logic item compares next-state logic and reports no change there,
# and an exception that matches no change fails, so that net is not listed. Everything else that 1.2 built stays.
[frozen]
start  = "$frozen/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_status_sync.quiet_q*", "u_status_sync.launch_q", "u_status_sync.req_q"]
reason = "the status crossing's clk side is held clear while the configuration crossing's synchronizer of presetn reads the APB side in reset"

# Targets of the change, derived in the specification's section on ECO 3
[[goal]]
figure = "cells_added"
max    = 19

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 50

[[goal]]
figure = "power_mw"
max    = 83.01

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The two SRAM models stand in for kit macros, so they are simulated as written.
[[mutants.keep]]
module = "fakeram7_128x64"
reason = "simulation model of a kit macro, not part of the design"

[[mutants.keep]]
module = "fakeram7_64x256"
reason = "simulation model of a kit macro, not part of the design"

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

# The commit take and the read of a row that completes in the same cycle don't show at the
# block's ports, so each is checked on its own unit, as is the status hold-off. The mutant check
# changes only the flattened top, so these benches count for coverage alone, and not at a release.
[[extra_bench]]
top   = "tnr_status_sync_tb"
files = ["build/tnr_eco3/src/tb/tnr_status_sync_tb.sv"]

[[extra_bench]]
top   = "tnr_cfg_sync_tb"
files = ["build/tnr_eco3/src/tb/tnr_cfg_sync_tb.sv"]

[[extra_bench]]
top   = "tnr_search_tb"
files = ["build/tnr_eco3/src/tb/tnr_search_tb.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, synchronized in clk"

# Release 1.1 has a second synchronizer of the APB reset, in clk, whose output lets the core take a commit only
# while the pclk side is out of reset.
[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "asynchronous reset pin, synchronized in pclk for the APB side and in clk for the configuration crossing"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.req_q", "u_cfg_sync.ack_q", "u_status_sync.req_q", "u_status_sync.ack_q"]
reason = "four-phase request and acknowledge of the configuration and status crossings, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.cfg_xdata_q"]
to     = ["u_cfg_sync.pend_q"]
reason = "configuration held in pclk while request or acknowledge is high, taken into clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sync.status_xdata_q"]
to     = ["u_status_sync.status_q"]
reason = "status snapshot held in clk while request or acknowledge is high, taken into pclk on the synchronized request"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pwdata[30]", "pwdata[31]"]
reason = "no register field uses bits 31 and 30 of the APB write data"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The top's M8 straps feed the block wherever they cross its M7 pins of the same net. make signoff stops early
# where the feed points below no longer match the build's power grid.
[power]
mode     = "func"
workload = "test=workload"
# Feed points generated by scripts/power_sources.py from the power grid (make power-sources), not edited by hand
sources.VDD = [
    ["M7", 10.26, 10.8], ["M7", 21.06, 10.8], ["M7", 31.86, 10.8], ["M7", 42.66, 10.8], ["M7", 53.46, 10.8], ["M7", 64.26, 10.8], ["M7", 75.06, 10.8], ["M7", 85.86, 10.8], ["M7", 96.66, 10.8], ["M7", 107.46, 10.8], ["M7", 118.26, 10.8], ["M7", 129.06, 10.8], ["M7", 139.86, 10.8], ["M7", 150.66, 10.8], ["M7", 161.46, 10.8], ["M7", 172.26, 10.8],
    ["M7", 10.26, 32.4], ["M7", 21.06, 32.4], ["M7", 31.86, 32.4], ["M7", 42.66, 32.4], ["M7", 53.46, 32.4], ["M7", 64.26, 32.4], ["M7", 75.06, 32.4], ["M7", 85.86, 32.4], ["M7", 96.66, 32.4], ["M7", 107.46, 32.4], ["M7", 118.26, 32.4], ["M7", 129.06, 32.4], ["M7", 139.86, 32.4], ["M7", 150.66, 32.4], ["M7", 161.46, 32.4], ["M7", 172.26, 32.4],
    ["M7", 10.26, 54.0], ["M7", 21.06, 54.0], ["M7", 31.86, 54.0], ["M7", 42.66, 54.0], ["M7", 53.46, 54.0], ["M7", 64.26, 54.0], ["M7", 75.06, 54.0], ["M7", 85.86, 54.0], ["M7", 96.66, 54.0], ["M7", 107.46, 54.0], ["M7", 118.26, 54.0], ["M7", 129.06, 54.0], ["M7", 139.86, 54.0], ["M7", 150.66, 54.0], ["M7", 161.46, 54.0], ["M7", 172.26, 54.0],
    ["M7", 10.26, 75.6], ["M7", 21.06, 75.6], ["M7", 31.86, 75.6], ["M7", 42.66, 75.6], ["M7", 53.46, 75.6], ["M7", 64.26, 75.6], ["M7", 75.06, 75.6], ["M7", 85.86, 75.6], ["M7", 96.66, 75.6], ["M7", 107.46, 75.6], ["M7", 118.26, 75.6], ["M7", 129.06, 75.6], ["M7", 139.86, 75.6], ["M7", 150.66, 75.6], ["M7", 161.46, 75.6], ["M7", 172.26, 75.6],
    ["M7", 10.26, 97.2], ["M7", 21.06, 97.2], ["M7", 31.86, 97.2], ["M7", 42.66, 97.2], ["M7", 53.46, 97.2], ["M7", 64.26, 97.2], ["M7", 75.06, 97.2], ["M7", 85.86, 97.2], ["M7", 96.66, 97.2], ["M7", 107.46, 97.2], ["M7", 118.26, 97.2], ["M7", 129.06, 97.2], ["M7", 139.86, 97.2], ["M7", 150.66, 97.2], ["M7", 161.46, 97.2], ["M7", 172.26, 97.2],
    ["M7", 10.26, 118.8], ["M7", 21.06, 118.8], ["M7", 31.86, 118.8], ["M7", 42.66, 118.8], ["M7", 53.46, 118.8], ["M7", 64.26, 118.8], ["M7", 75.06, 118.8], ["M7", 85.86, 118.8], ["M7", 96.66, 118.8], ["M7", 107.46, 118.8], ["M7", 118.26, 118.8], ["M7", 129.06, 118.8], ["M7", 139.86, 118.8], ["M7", 150.66, 118.8], ["M7", 161.46, 118.8], ["M7", 172.26, 118.8],
]
sources.VSS = [
    ["M7", 4.86, 21.6], ["M7", 15.66, 21.6], ["M7", 26.46, 21.6], ["M7", 37.26, 21.6], ["M7", 48.06, 21.6], ["M7", 58.86, 21.6], ["M7", 69.66, 21.6], ["M7", 80.46, 21.6], ["M7", 91.26, 21.6], ["M7", 102.06, 21.6], ["M7", 112.86, 21.6], ["M7", 123.66, 21.6], ["M7", 134.46, 21.6], ["M7", 145.26, 21.6], ["M7", 156.06, 21.6], ["M7", 166.86, 21.6],
    ["M7", 4.86, 43.2], ["M7", 15.66, 43.2], ["M7", 26.46, 43.2], ["M7", 37.26, 43.2], ["M7", 48.06, 43.2], ["M7", 58.86, 43.2], ["M7", 69.66, 43.2], ["M7", 80.46, 43.2], ["M7", 91.26, 43.2], ["M7", 102.06, 43.2], ["M7", 112.86, 43.2], ["M7", 123.66, 43.2], ["M7", 134.46, 43.2], ["M7", 145.26, 43.2], ["M7", 156.06, 43.2], ["M7", 166.86, 43.2],
    ["M7", 4.86, 64.8], ["M7", 15.66, 64.8], ["M7", 26.46, 64.8], ["M7", 37.26, 64.8], ["M7", 48.06, 64.8], ["M7", 58.86, 64.8], ["M7", 69.66, 64.8], ["M7", 80.46, 64.8], ["M7", 91.26, 64.8], ["M7", 102.06, 64.8], ["M7", 112.86, 64.8], ["M7", 123.66, 64.8], ["M7", 134.46, 64.8], ["M7", 145.26, 64.8], ["M7", 156.06, 64.8], ["M7", 166.86, 64.8],
    ["M7", 4.86, 86.4], ["M7", 15.66, 86.4], ["M7", 26.46, 86.4], ["M7", 37.26, 86.4], ["M7", 48.06, 86.4], ["M7", 58.86, 86.4], ["M7", 69.66, 86.4], ["M7", 80.46, 86.4], ["M7", 91.26, 86.4], ["M7", 102.06, 86.4], ["M7", 112.86, 86.4], ["M7", 123.66, 86.4], ["M7", 134.46, 86.4], ["M7", 145.26, 86.4], ["M7", 156.06, 86.4], ["M7", 166.86, 86.4],
    ["M7", 4.86, 108.0], ["M7", 15.66, 108.0], ["M7", 26.46, 108.0], ["M7", 37.26, 108.0], ["M7", 48.06, 108.0], ["M7", 58.86, 108.0], ["M7", 69.66, 108.0], ["M7", 80.46, 108.0], ["M7", 91.26, 108.0], ["M7", 102.06, 108.0], ["M7", 112.86, 108.0], ["M7", 123.66, 108.0], ["M7", 134.46, 108.0], ["M7", 145.26, 108.0], ["M7", 156.06, 108.0], ["M7", 166.86, 108.0],
]
# End of the generated feed points

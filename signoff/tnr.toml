# ==============================================================================
# tnr.toml    Sign-off configuration of the tnr block
# ==============================================================================

include = "signoff/tnr.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

# The build folder can be another engineer's own (-D build=build/NAME).
[vars]
build = "build/tnr"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/tnr.gds"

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
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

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

# The top's M8 straps run east to west at 21.6 um, VDD at 10.8 um from the die's south edge and VSS 10.8 um
# above each, and feed the block wherever they cross its M7 pins of the same net.
[power]
mode     = "func"
workload = "test=workload"
sources.VDD = [
    ["M7", 10.26, 10.8], ["M7", 21.06, 10.8], ["M7", 31.86, 10.8], ["M7", 42.66, 10.8], ["M7", 53.46, 10.8], ["M7", 64.26, 10.8], ["M7", 75.06, 10.8], ["M7", 85.86, 10.8], ["M7", 96.66, 10.8], ["M7", 107.46, 10.8], ["M7", 118.26, 10.8], ["M7", 129.06, 10.8], ["M7", 139.86, 10.8], ["M7", 150.66, 10.8], ["M7", 161.46, 10.8],
    ["M7", 10.26, 32.4], ["M7", 21.06, 32.4], ["M7", 31.86, 32.4], ["M7", 42.66, 32.4], ["M7", 53.46, 32.4], ["M7", 64.26, 32.4], ["M7", 75.06, 32.4], ["M7", 85.86, 32.4], ["M7", 96.66, 32.4], ["M7", 107.46, 32.4], ["M7", 118.26, 32.4], ["M7", 129.06, 32.4], ["M7", 139.86, 32.4], ["M7", 150.66, 32.4], ["M7", 161.46, 32.4],
    ["M7", 10.26, 54.0], ["M7", 21.06, 54.0], ["M7", 31.86, 54.0], ["M7", 42.66, 54.0], ["M7", 53.46, 54.0], ["M7", 64.26, 54.0], ["M7", 75.06, 54.0], ["M7", 85.86, 54.0], ["M7", 96.66, 54.0], ["M7", 107.46, 54.0], ["M7", 118.26, 54.0], ["M7", 129.06, 54.0], ["M7", 139.86, 54.0], ["M7", 150.66, 54.0], ["M7", 161.46, 54.0],
    ["M7", 10.26, 75.6], ["M7", 21.06, 75.6], ["M7", 31.86, 75.6], ["M7", 42.66, 75.6], ["M7", 53.46, 75.6], ["M7", 64.26, 75.6], ["M7", 75.06, 75.6], ["M7", 85.86, 75.6], ["M7", 96.66, 75.6], ["M7", 107.46, 75.6], ["M7", 118.26, 75.6], ["M7", 129.06, 75.6], ["M7", 139.86, 75.6], ["M7", 150.66, 75.6], ["M7", 161.46, 75.6],
    ["M7", 10.26, 97.2], ["M7", 21.06, 97.2], ["M7", 31.86, 97.2], ["M7", 42.66, 97.2], ["M7", 53.46, 97.2], ["M7", 64.26, 97.2], ["M7", 75.06, 97.2], ["M7", 85.86, 97.2], ["M7", 96.66, 97.2], ["M7", 107.46, 97.2], ["M7", 118.26, 97.2], ["M7", 129.06, 97.2], ["M7", 139.86, 97.2], ["M7", 150.66, 97.2], ["M7", 161.46, 97.2],
]
sources.VSS = [
    ["M7", 4.86, 21.6], ["M7", 15.66, 21.6], ["M7", 26.46, 21.6], ["M7", 37.26, 21.6], ["M7", 48.06, 21.6], ["M7", 58.86, 21.6], ["M7", 69.66, 21.6], ["M7", 80.46, 21.6], ["M7", 91.26, 21.6], ["M7", 102.06, 21.6], ["M7", 112.86, 21.6], ["M7", 123.66, 21.6], ["M7", 134.46, 21.6], ["M7", 145.26, 21.6], ["M7", 156.06, 21.6], ["M7", 166.86, 21.6],
    ["M7", 4.86, 43.2], ["M7", 15.66, 43.2], ["M7", 26.46, 43.2], ["M7", 37.26, 43.2], ["M7", 48.06, 43.2], ["M7", 58.86, 43.2], ["M7", 69.66, 43.2], ["M7", 80.46, 43.2], ["M7", 91.26, 43.2], ["M7", 102.06, 43.2], ["M7", 112.86, 43.2], ["M7", 123.66, 43.2], ["M7", 134.46, 43.2], ["M7", 145.26, 43.2], ["M7", 156.06, 43.2], ["M7", 166.86, 43.2],
    ["M7", 4.86, 64.8], ["M7", 15.66, 64.8], ["M7", 26.46, 64.8], ["M7", 37.26, 64.8], ["M7", 48.06, 64.8], ["M7", 58.86, 64.8], ["M7", 69.66, 64.8], ["M7", 80.46, 64.8], ["M7", 91.26, 64.8], ["M7", 102.06, 64.8], ["M7", 112.86, 64.8], ["M7", 123.66, 64.8], ["M7", 134.46, 64.8], ["M7", 145.26, 64.8], ["M7", 156.06, 64.8], ["M7", 166.86, 64.8],
    ["M7", 4.86, 86.4], ["M7", 15.66, 86.4], ["M7", 26.46, 86.4], ["M7", 37.26, 86.4], ["M7", 48.06, 86.4], ["M7", 58.86, 86.4], ["M7", 69.66, 86.4], ["M7", 80.46, 86.4], ["M7", 91.26, 86.4], ["M7", 102.06, 86.4], ["M7", 112.86, 86.4], ["M7", 123.66, 86.4], ["M7", 134.46, 86.4], ["M7", 145.26, 86.4], ["M7", 156.06, 86.4], ["M7", 166.86, 86.4],
    ["M7", 4.86, 108.0], ["M7", 15.66, 108.0], ["M7", 26.46, 108.0], ["M7", 37.26, 108.0], ["M7", 48.06, 108.0], ["M7", 58.86, 108.0], ["M7", 69.66, 108.0], ["M7", 80.46, 108.0], ["M7", 91.26, 108.0], ["M7", 102.06, 108.0], ["M7", 112.86, 108.0], ["M7", 123.66, 108.0], ["M7", 134.46, 108.0], ["M7", 145.26, 108.0], ["M7", 156.06, 108.0], ["M7", 166.86, 108.0],
]

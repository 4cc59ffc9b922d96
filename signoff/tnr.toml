# ==============================================================================
# tnr.toml    Sign-off configuration of the tnr block
# ==============================================================================

include = "signoff/tnr.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

[files]
synth = "build/tnr/synth.v"
def   = "build/tnr/final/tnr.def"
gds   = "build/tnr/final/tnr.gds"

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

[power]
mode     = "func"
workload = "test=workload"

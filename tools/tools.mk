# ==============================================================================
# tools.mk    Tools, options and thread count for each step
# ==============================================================================

THREADS     := 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH       := gatesyn
SYNTH_STAGES = $(BUILD)/synth_stages
SYNTH_RUN    = rm -rf $(SYNTH_STAGES) && SYNTH_STAGES=$(SYNTH_STAGES) $(SYNTH) tools/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

PNR         := laypnr
PNR_RUN      = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

EQUIV        := eqcheck
EQUIV_BUDGET := 900
EQUIV_RUN     = SYNTH=$(SYNTH) PNR_RUN="$(PNR_RUN)" EQUIV=$(EQUIV) EQUIV_BUDGET=$(EQUIV_BUDGET) \
                SYNTH_STAGES=$(SYNTH_STAGES) bash tools/equiv.sh

# ------------------------------------------------------------------------------
# Simulation of netlists and the RTL
# ------------------------------------------------------------------------------

# Four states, from a file list and a top. The kit's cell models carry zero delays and timing checks only, so their
# specify blocks are left out and a netlist runs in zero delay.
SIM         := poppy
SIM_SEED    := 1
sim_run      = $(SIM) sim --threads $(THREADS) --seed $(SIM_SEED) -nospecify -f $(1) --top $(2)

# ------------------------------------------------------------------------------
# Open tools: pictures and the project's checks
# ------------------------------------------------------------------------------

OPENROAD    := openroad
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF     := signoff

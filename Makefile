# ==============================================================================
# Makefile    Synthesis, layout stages and checks of tnr
# ==============================================================================

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# The released block is the level tnr. An ECO level is the released RTL and bench with the ECO's patches, and its
# layout is the released final database with the ECO applied.
LEVELS     := tnr tnr_eco1 tnr_eco2 tnr_eco3
LEVEL      ?= tnr
BUILD_ROOT ?= build
BUILD      ?= $(BUILD_ROOT)/$(LEVEL)

# Each ECO starts from the final database of the level before it, and its patches follow those of that level.
BASE_LEVEL_tnr_eco1 := tnr
BASE_LEVEL_tnr_eco2 := tnr_eco1
BASE_LEVEL_tnr_eco3 := tnr_eco2
ECO_CHAIN_tnr_eco1  := tnr_eco1
ECO_CHAIN_tnr_eco2  := tnr_eco1 tnr_eco2
ECO_CHAIN_tnr_eco3  := tnr_eco1 tnr_eco2 tnr_eco3
BASE_LEVEL     := $(BASE_LEVEL_$(LEVEL))
FROZEN_BUILD   ?= $(BUILD_ROOT)/$(BASE_LEVEL)
RELEASED_BUILD := $(BUILD_ROOT)/tnr

# A make of one level exports its build folders, which another level called from its recipes must not take.
ifneq ($(LEVEL),tnr)
ifeq ($(origin BUILD),environment)
BUILD := $(BUILD_ROOT)/$(LEVEL)
endif
ifeq ($(origin FROZEN_BUILD),environment)
FROZEN_BUILD := $(BUILD_ROOT)/$(BASE_LEVEL)
endif
endif

ifeq ($(LEVEL),tnr)
DESIGN ?= design.json
else
DESIGN ?= eco/$(LEVEL).json
endif

export FROZEN_BUILD

json_field = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))$(1); print(" ".join(v) if isinstance(v, list) else v)' $(DESIGN) 2>/dev/null)

export TOP         := $(call json_field,["top"])
export RTL_FILES   := $(call json_field,["files"])
export RTL_INCLUDE := $(call json_field,["inc"])
export MACROS      := $(call json_field,["macros"])
export THREADS
export BUILD

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

KIT      := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM
VTS      := LVT RVT SLVT
VT_TAGS  := L R SL

export SITE           := asap7sc7p5t
export TECH_LEF       := $(KIT)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS      := $(foreach tag,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS     := $(KIT)/lef/fakeram7_128x64.lef $(KIT)/lef/fakeram7_64x256.lef
export MACRO_LIBS     := $(KIT_LIBS)/fakeram7_128x64.lib $(KIT_LIBS)/fakeram7_64x256.lib
kit_libs = $(foreach vt,$(VTS),\
               $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export CELL_LIBS_SLOW    := $(call kit_libs,SS)
export CELL_LIBS_TYPICAL := $(call kit_libs,TT)
export CELL_LIBS_FAST    := $(call kit_libs,FF)
export KIT_GDS        := $(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export KIT_LAYERS     := $(KIT)/KLayout/asap7.lyt
export KIT_TRACKS     := $(KIT)/openRoad/make_tracks.tcl
export KIT_RC         := $(KIT)/setRC.tcl
export KIT_RCX        := $(KIT)/rcx_patterns.rules
export TAP_CELL       := TAPCELL_ASAP7_75t_R

# Weak cells, latches and flops that have no scan twin
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

SDC_FILES         := $(wildcard constraints/*.sdc)
export SYNTH_SDC  := constraints/tnr_func.sdc
export FLOW_SDC   := constraints/tnr_func.sdc
export SYNTH_NETLIST := $(BUILD)/synth.v

# ------------------------------------------------------------------------------
# Content sums
# ------------------------------------------------------------------------------

# A stage's sum file is rewritten only when the content of its inputs changed, so make reruns exactly those stages.
STAGE_SETTINGS = $(TOP) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_LIBS_SLOW) $(MACRO_LIBS) $(DONT_USE_CELLS) $(TAP_CELL)

define write_sum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@echo '$(STAGE_SETTINGS)' >> $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

FORCE:
.PHONY: FORCE

FLOW_COMMON := flow/common.tcl $(SDC_FILES) tools/tools.mk

# ------------------------------------------------------------------------------
# ECO sources
# ------------------------------------------------------------------------------

# The ECO's design file names a patched copy of the released RTL and bench, made here in the build folder, so that
# rtl/ and tb/ stay as released.
ifneq ($(LEVEL),tnr)
ECO_SRC     := $(patsubst %/rtl/$(TOP).sv,%,$(filter %/rtl/$(TOP).sv,$(RTL_FILES)))
ECO_PATCHES := $(foreach level,$(ECO_CHAIN_$(LEVEL)),$(sort $(wildcard eco/$(level).*.patch)))
ECO_FILES   := $(filter $(ECO_SRC)/%,$(RTL_FILES) $(call json_field,["bench"]["files"]))

$(ECO_SRC)/patched: $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.svh) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --forward --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

ECO_READY   := $(ECO_SRC)/patched

$(ECO_FILES): $(ECO_READY) ;

eco-src: $(ECO_SRC)/patched

.PHONY: eco-src
endif

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth.v

$(BUILD)/synth.sum: $(RTL_FILES) $(DESIGN) tools/synth.tcl $(SDC_FILES) tools/tools.mk FORCE
	$(write_sum)

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth.log

# ------------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ------------------------------------------------------------------------------

STAGES := floorplan pdn taps scan_swap global_place scan_stitch detail_place cts route

$(BUILD)/floorplan.sum:    $(BUILD)/synth.v         flow/floorplan.tcl    $(FLOW_COMMON) FORCE ; $(write_sum)
$(BUILD)/pdn.sum:          $(BUILD)/floorplan.odb   flow/pdn.tcl          $(FLOW_COMMON) FORCE ; $(write_sum)
$(BUILD)/taps.sum:         $(BUILD)/pdn.odb         flow/taps.tcl         $(FLOW_COMMON) FORCE ; $(write_sum)
$(BUILD)/scan_swap.sum:    $(BUILD)/taps.odb        flow/scan_swap.tcl    $(FLOW_COMMON) FORCE ; $(write_sum)
$(BUILD)/global_place.sum: $(BUILD)/scan_swap.odb   flow/global_place.tcl flow/clone.tcl $(FLOW_COMMON) FORCE ; $(write_sum)
$(BUILD)/scan_stitch.sum:  $(BUILD)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE ; $(write_sum)
$(BUILD)/detail_place.sum: $(BUILD)/scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON) FORCE ; $(write_sum)
$(BUILD)/cts.sum:          $(BUILD)/detail_place.odb flow/cts.tcl        $(FLOW_COMMON) FORCE ; $(write_sum)
$(BUILD)/route.sum:        $(BUILD)/cts.odb          flow/route.tcl      $(FLOW_COMMON) FORCE ; $(write_sum)

define run_stage
	@echo "stage $(1)"
	@/usr/bin/time -f "stage $(1) %e s" $(PNR_RUN) -log $(BUILD)/$(1).log flow/$(1).tcl > /dev/null 2> $(BUILD)/$(1).time \
	    || (tail -20 $(BUILD)/$(1).log; false)
	@cat $(BUILD)/$(1).time
endef

$(foreach stage,$(STAGES),$(BUILD)/$(stage).odb): $(BUILD)/%.odb: $(BUILD)/%.sum
	$(call run_stage,$*)

ifeq ($(LEVEL),tnr)
# The ECO stage writes the final database, or passes the routed one on where nothing is left to repair.
$(BUILD)/final.sum: $(BUILD)/route.odb flow/eco.tcl $(FLOW_COMMON) FORCE ; $(write_sum)

$(BUILD)/final.odb: $(BUILD)/final.sum
	$(call run_stage,eco)
else
# The layout of the level before, rebuilt by its own rules, then the ECO stage on it
ECO_SCRIPTS_tnr_eco1 := flow/eco_cells.tcl
ECO_SCRIPTS_tnr_eco2 := flow/eco_power.tcl
ECO_SCRIPTS_tnr_eco3 := flow/eco_cells.tcl
BASE_DESIGN := $(if $(filter tnr,$(BASE_LEVEL)),design.json,eco/$(BASE_LEVEL).json)

$(FROZEN_BUILD)/final.def: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL) BUILD=$(FROZEN_BUILD) DESIGN=$(BASE_DESIGN) \
	    FROZEN_BUILD=$(BUILD_ROOT)/$(BASE_LEVEL_$(BASE_LEVEL)) eco

$(BUILD)/final.sum: $(FROZEN_BUILD)/final.def $(BUILD)/synth.v flow/$(LEVEL).tcl $(ECO_SCRIPTS_$(LEVEL)) $(FLOW_COMMON) FORCE
	$(write_sum)

# Equivalence with the patched RTL is the stage's last step.
$(BUILD)/final.odb: $(BUILD)/final.sum
	$(call run_stage,$(LEVEL))
	@$(EQUIV_RUN) $(BUILD)/final.def || { rm -f $(BUILD)/final.odb; false; }
endif

# ------------------------------------------------------------------------------
# GDS and views
# ------------------------------------------------------------------------------

# The GDS merge needs a Python with the klayout module.
PYTHON_EXE   ?= python3
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEWS        := $(BUILD)/views/tnr.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/tnr_$(corner).lib) \
                $(BUILD)/views/tnr_shift.sdc

$(BUILD)/tnr.gds: $(BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 || (cat $(BUILD)/gds.log; false)
	@grep '^gds:' $(BUILD)/gds.log

$(BUILD)/views/tnr.lef: $(BUILD)/final.odb flow/views.tcl
	@echo "views"
	@$(PNR_RUN) -log $(BUILD)/views.log flow/views.tcl > /dev/null 2>&1 || (tail -20 $(BUILD)/views.log; false)

$(BUILD)/views/tnr_%.lib: $(BUILD)/views/tnr.lef
	@echo "timing model $*"
	@VIEW_CORNER=$* $(PNR_RUN) -log $(BUILD)/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	    || (tail -20 $(BUILD)/views_$*.log; false)

# The functional constraints come with the abstract, and every other mode's in a session of its own.
$(BUILD)/views/tnr_%.sdc: $(BUILD)/views/tnr.lef
	@echo "constraints $*"
	@VIEW_MODE=$* FLOW_SDC=constraints/tnr_$*.sdc $(PNR_RUN) -log $(BUILD)/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	    || (tail -20 $(BUILD)/views_$*.log; false)

gds:   $(BUILD)/tnr.gds
views: $(VIEWS)

.PHONY: gds views

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff
HANDOFF_LIST  := $(HANDOFF)/files.txt
HANDOFF_VIEWS := $(BUILD)/tnr.gds $(BUILD)/views/tnr.lef $(BUILD)/views/tnr.v \
                 $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/tnr_$(corner).lib $(BUILD)/views/tnr_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(BUILD)/views/tnr_$(mode).sdc)

# Copies of the views, so that a later rebuild of the views leaves a set that was handed off as it was
$(HANDOFF_LIST): $(BUILD)/tnr.gds $(VIEWS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@cp $(HANDOFF_VIEWS) $(HANDOFF)/
	@commit=$$(git describe --always --dirty --abbrev=7); cd $(HANDOFF) && { \
	    echo "tnr hand-off set of $(BUILD), commit $$commit"; \
	    printf '%-16s %12s  %s\n' file bytes sha256; \
	    for file in $(notdir $(HANDOFF_VIEWS)); do \
	        printf '%-16s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	    done; } > files.txt.new
	@mv $(HANDOFF)/files.txt.new $@

handoff: $(HANDOFF_LIST)
	@cat $(HANDOFF_LIST)

.PHONY: handoff

floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/detail_place.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/final.odb

.PHONY: synth floorplan pdn place cts route eco

# ------------------------------------------------------------------------------
# Picture and sign-off's early check
# ------------------------------------------------------------------------------

picture: doc/tnr_placed.png

doc/tnr_placed.png: $(BUILD)/detail_place.odb scripts/picture.tcl
	LAYOUT_DEF=$(BUILD)/detail_place.def PICTURE=$@ $(OPENROAD_RUN) scripts/picture.tcl > $(BUILD)/picture.log 2>&1

picture-routed: doc/tnr_routed.png

doc/tnr_routed.png: $(BUILD)/final.odb scripts/picture.tcl
	LAYOUT_DEF=$(BUILD)/final.def PICTURE=$@ $(OPENROAD_RUN) scripts/picture.tcl > $(BUILD)/picture_routed.log 2>&1

# ECO 2's changed cells on the 1.2 layout: threshold swaps in green, drive steps in yellow. The highlights need the
# GUI, drawn off screen.
picture-changes: doc/tnr_eco2_changes.png

doc/tnr_eco2_changes.png: scripts/picture_changes.tcl FORCE
	@$(MAKE) --no-print-directory LEVEL=tnr_eco2 eco > $(BUILD_ROOT)/picture_changes_eco.log 2>&1 \
	    || { tail -5 $(BUILD_ROOT)/picture_changes_eco.log; false; }
	LAYOUT_DEF=$(BUILD_ROOT)/tnr_eco2/final.def CHANGES=$(BUILD_ROOT)/tnr_eco2/hold/tnr_eco2_changes.txt PICTURE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash scripts/picture_changes.tcl \
	    > $(BUILD_ROOT)/tnr_eco2/picture_changes.log 2>&1 || (tail -5 $(BUILD_ROOT)/tnr_eco2/picture_changes.log; false)
	@grep '^picture_changes' $(BUILD_ROOT)/tnr_eco2/picture_changes.log

early: $(BUILD)/detail_place.odb
	$(SIGNOFF) run signoff/tnr.toml --early $(BUILD)/detail_place.def

.PHONY: picture picture-routed picture-changes early

# ------------------------------------------------------------------------------
# The project's own checks
# ------------------------------------------------------------------------------

# An ECO keeps the released floorplan, so its floorplan check reads the released one.
ifeq ($(LEVEL),tnr)
FLOORPLAN_DEF ?= $(BUILD)/floorplan.def
GRID_BUILD    := $(BUILD)
BENCH_DIR     := tb
else
FLOORPLAN_DEF ?= $(RELEASED_BUILD)/floorplan.def
GRID_BUILD    := $(RELEASED_BUILD)
BENCH_DIR     := $(ECO_SRC)/tb
endif
ifeq ($(LEVEL),tnr)
PLACED_DEF    ?= $(BUILD)/detail_place.def
EQUIV_LAYOUT  := $(BUILD)/detail_place.odb
else
PLACED_DEF    ?= $(BUILD)/final.def
EQUIV_LAYOUT  := $(BUILD)/final.odb
endif
FANOUT_SCOPES := u_search u_update
STAGE_SCOPE   := u_update

# The stitched, placed netlist against the RTL, with scan enable low and the scan outputs left out
equiv: $(EQUIV_LAYOUT)
	$(EQUIV_RUN) $(PLACED_DEF)

check-floorplan:
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL) |check:' $(BUILD)/check_floorplan.log; exit $$status
	PLACED_DEF=$(PLACED_DEF) $(OPENROAD_RUN) scripts/check_scan.tcl > $(BUILD)/check_scan.log 2>&1; \
	    status=$$?; grep -E '^FAIL |check:|balanced|pclk chain' $(BUILD)/check_scan.log; exit $$status

check-fanout:
	PLACED_DEF=$(PLACED_DEF) FANOUT_SCOPES="$(FANOUT_SCOPES)" $(OPENROAD_RUN) scripts/check_fanout.tcl \
	    > $(BUILD)/check_fanout.log 2>&1; status=$$?; grep -E '^(registers|largest|over|FAIL)|check:' $(BUILD)/check_fanout.log; exit $$status

check-stages:
	PLACED_DEF=$(PLACED_DEF) STAGE_SCOPE=$(STAGE_SCOPE) $(OPENROAD_RUN) scripts/check_stages.tcl \
	    > $(BUILD)/check_stages.log 2>&1; status=$$?; grep -E '^(stage|s[0-9]|FAIL)' $(BUILD)/check_stages.log; exit $$status

check-slvt:
	python3 scripts/check_slvt.py $(PLACED_DEF)

checks: check-floorplan check-fanout check-stages check-slvt

# Clock insertion, skew and the port registers' spread at SS and FF, clock pin slew at TT, on the final layout
ROUTED_DEF    ?= $(BUILD)/final.def
CLOCK_CORNERS := SS FF TT

check-clock:
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    ROUTED_DEF=$(ROUTED_DEF) SPEF=$(BUILD)/views/tnr_$$corner.spef CLOCK_CORNER=$$corner \
	        $(OPENROAD_RUN) scripts/check_clock.tcl > $(BUILD)/check_clock_$$corner.log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL|info) |^clk at|clock check|Error' $(BUILD)/check_clock_$$corner.log; \
	done; exit $$status

# Each view of the hand-off set read back by the kind of tool that takes it, from the folder HANDOFF_DIR
HANDOFF_DIR ?= $(HANDOFF)

handoff-check:
	@OPENROAD_RUN="$(OPENROAD_RUN)" PYTHON_EXE=$(PYTHON_EXE) python3 scripts/handoff_check.py $(HANDOFF_DIR) $(HANDOFF_DIR)_check

# Setup and hold through ECO 1's commit gate at each corner, a report to set beside the level before
commit-gate:
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    ROUTED_DEF=$(ROUTED_DEF) SPEF=$(BUILD)/views/tnr_$$corner.spef GATE_CORNER=$$corner \
	        $(OPENROAD_RUN) scripts/commit_gate.tcl > $(BUILD)/commit_gate_$$corner.log 2>&1 || status=1; \
	    grep -E '^commit gate' $(BUILD)/commit_gate_$$corner.log || { status=1; tail -3 $(BUILD)/commit_gate_$$corner.log; }; \
	done; exit $$status

.PHONY: equiv check-floorplan check-fanout check-stages check-slvt checks check-clock handoff-check commit-gate

# Hold buffers of the final layout by the endpoint class they serve
hold-table:
	LAYOUT_DEF=$(ROUTED_DEF) $(OPENROAD_RUN) scripts/hold_table.tcl > $(BUILD)/hold_table.log 2>&1; \
	    status=$$?; sed -n '/^hold buffers of/,$$p' $(BUILD)/hold_table.log; exit $$status

.PHONY: hold-table

# Port setup, hold and clock to output of the Liberty models beside the routed layout's, as an RST table
port-timing: $(HANDOFF_LIST)
	@OPENROAD_RUN="$(OPENROAD_RUN)" python3 scripts/port_timing.py $(HANDOFF) $(ROUTED_DEF) $(BUILD)/port_timing

.PHONY: port-timing

# Power by group, threshold, drive and slack of every cell at each corner and mode, with the sign-off workload's
# activity from the level's sign-off run, each corner and mode in a session of its own
POWER_ACTIVITY ?= $(BUILD)/signoff/activity/activity.tcl
POWER_DIR      ?= $(BUILD)/power
POWER_SESSIONS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(corner)_$(mode)))

power-tables: $(VIEWS)
	@mkdir -p $(POWER_DIR); \
	for session in $(POWER_SESSIONS); do \
	    corner=$${session%_*}; mode=$${session#*_}; \
	    LAYOUT_DEF=$(ROUTED_DEF) SPEF=$(BUILD)/views/tnr_$$corner.spef POWER_CORNER=$$corner \
	        FLOW_SDC=constraints/tnr_$$mode.sdc ACTIVITY=$(POWER_ACTIVITY) TABLE=$(POWER_DIR)/$$session.tsv \
	        $(OPENROAD_RUN) scripts/power_table.tcl > $(POWER_DIR)/$$session.log 2>&1 & \
	done; status=0; for session in $(POWER_SESSIONS); do wait -n || status=1; done; \
	grep -h -E '^(power table|FAIL)' $(POWER_DIR)/*.log; exit $$status

power-summary: power-tables
	python3 scripts/power_summary.py $(POWER_DIR)

.PHONY: power-tables power-summary

# Leakage of the final layout at SS on the sign-off workload's activity, against the bound of the specification's
# section 12.5 for 1.2 and 13.6 for 1.3. Sign-off measures power at TT only.
LEAKAGE_BOUND_tnr_eco3 := 1.3995
LEAKAGE_BOUND_MW       ?= $(or $(LEAKAGE_BOUND_$(LEVEL)),1.395)
LEAKAGE_SPEF     ?= $(BUILD)/views/tnr_SS.spef

check-leakage:
	@ROUTED_DEF=$(ROUTED_DEF) SPEF=$(LEAKAGE_SPEF) FLOW_SDC=constraints/tnr_func.sdc ACTIVITY=$(POWER_ACTIVITY) \
	    LEAKAGE_BOUND_MW=$(LEAKAGE_BOUND_MW) $(OPENROAD_RUN) scripts/check_leakage.tcl > $(BUILD)/check_leakage.log 2>&1; \
	    status=$$?; grep -E '^(leakage|FAIL)' $(BUILD)/check_leakage.log || tail -5 $(BUILD)/check_leakage.log; \
	    grep -q '^leakage check: pass' $(BUILD)/check_leakage.log || status=1; exit $$status

# 1.1's own layout, which leaks more than the bound, must fail the check.
test-leakage-check:
	@mkdir -p $(BUILD)/cases
	@if $(MAKE) --no-print-directory check-leakage ROUTED_DEF=$(FROZEN_BUILD)/final.def \
	        LEAKAGE_SPEF=$(FROZEN_BUILD)/views/tnr_SS.spef > $(BUILD)/cases/leakage_released.out 2>&1; then \
	    echo "leakage_released: check-leakage passed 1.1's layout"; exit 1; \
	fi
	@grep -E '^FAIL leakage at SS' $(BUILD)/cases/leakage_released.out \
	    || { echo "leakage_released: check-leakage failed otherwise"; cat $(BUILD)/cases/leakage_released.out; exit 1; }
	@echo "leakage_released: check-leakage fails as expected"

.PHONY: check-leakage test-leakage-check

# ------------------------------------------------------------------------------
# Netlist simulations
# ------------------------------------------------------------------------------

NETLIST        ?= $(BUILD)/views/tnr.v
SIM_DIR        ?= $(BUILD)/sim
KIT_MODELS     := $(KIT)/verilog/stdcell
MACRO_MODELS   := $(foreach macro,$(MACROS),$(filter %/$(macro).sv,$(RTL_FILES)))
FOUR_STATE_RTL ?= $(RTL_FILES)
SCAN_CLOCKS    := clk pclk

# Every chain traced in the netlist, shifted with both clocks running
scan-shift: $(ECO_READY)
	@rm -rf $(SIM_DIR)/scan_shift
	@start=$$SECONDS; log=$(SIM_DIR)/scan_shift/sim.log; \
	python3 scripts/scan_shift.py --netlist $(NETLIST) --models $(KIT_MODELS) --macros $(MACRO_MODELS) \
	    --bench $(BENCH_DIR)/tnr_scan_tb.sv --clocks $(SCAN_CLOCKS) --out $(SIM_DIR)/scan_shift || exit 1; \
	status=0; $(call sim_run,$(SIM_DIR)/scan_shift/sources.f,tnr_scan_tb) > $$log 2>&1 || status=1; \
	grep -E '^(mismatch|scan shift)' $$log || tail -5 $$log; \
	grep -q '^scan shift: pass' $$log || status=1; \
	echo "scan shift: exit $$status in $$((SECONDS - start)) s, log in $$log"; exit $$status

# Control outputs from an unknown start through both resets, on the RTL and the netlist
four-state: $(ECO_READY)
	@rm -rf $(SIM_DIR)/four_state
	@start=$$SECONDS; \
	python3 scripts/four_state.py --netlist $(NETLIST) --rtl $(FOUR_STATE_RTL) --models $(KIT_MODELS) \
	    --macros $(MACRO_MODELS) --bench $(BENCH_DIR)/tnr_xstate_tb.sv --out $(SIM_DIR)/four_state || exit 1; \
	status=0; \
	for run in rtl netlist; do \
	    log=$(SIM_DIR)/four_state/$$run.log; \
	    $(call sim_run,$(SIM_DIR)/four_state/$$run.f,tnr_xstate_tb) > $$log 2>&1 || status=1; \
	    grep -E '^(unknown|FAIL|output| +[a-z_]+ +[0-9]|four-state)' $$log | sed "s/^/$$run  /"; \
	    grep -q '^four-state: pass' $$log || { status=1; grep -q '^four-state:' $$log || tail -5 $$log; }; \
	done; \
	echo "four-state: exit $$status in $$((SECONDS - start)) s, logs in $(SIM_DIR)/four_state"; exit $$status

# Case script, the check whose input it spoils, and the failure expected
SIM_CASES := sim_cut_link:scan-shift:FAIL.chain \
             sim_gate_off:scan-shift:mismatch.chain \
             sim_lost_reset:four-state:netlist.+unknown.pready \
             sim_held_valid:four-state:rtl.+unknown.out_valid

test-sim-checks: $(VIEWS)
	@mkdir -p $(SIM_DIR)/cases
	@for entry in $(SIM_CASES); do \
	    IFS=: read name check expected <<< "$$entry"; \
	    folder=$(SIM_DIR)/cases/$$name; rm -rf $$folder; \
	    inputs=$$(python3 tests/cases/$$name.py --netlist $(NETLIST) --rtl $(FOUR_STATE_RTL) --out $$folder) \
	        || { echo "$$name: no bad input"; exit 1; }; \
	    if eval $(MAKE) --no-print-directory $$check SIM_DIR=$$folder $$inputs > $$folder.out 2>&1; then \
	        echo "$$name: $$check passed a bad input"; exit 1; \
	    fi; \
	    grep -q -E "$$expected" $$folder.out || { echo "$$name: $$check failed otherwise"; exit 1; }; \
	    echo "$$name: $$check fails as expected ($$(grep -m 1 -o -E "$$expected.*" $$folder.out))"; \
	done

.PHONY: scan-shift four-state test-sim-checks

# ------------------------------------------------------------------------------
# Unit testbench checks
# ------------------------------------------------------------------------------

# The commit testbench must pass on the level's crossing and fail on a copy whose acknowledge drops while the
# presetn synchronizer reads low. Only ECO 2's testbench has the check that sees it.
BENCH_CHECK_DIR   := $(SIM_DIR)/bench_checks
BENCH_CHECK_RTL   := $(filter %/tnr_pkg.sv %/tnr_sync.sv %/tnr_clock_gate.sv %/tnr_cfg_sync.sv,$(RTL_FILES))
BENCH_CHECK_FAULT := BUSY clears after pclk edge [0-9]+, but an acknowledge that follows the request alone

test-bench-checks: $(ECO_READY)
	@rm -rf $(BENCH_CHECK_DIR); mkdir -p $(BENCH_CHECK_DIR)
	@start=$$SECONDS; dir=$(BENCH_CHECK_DIR); \
	bad=$$(python3 tests/cases/sim_dropped_ack.py --rtl $(BENCH_CHECK_RTL) --out $$dir/sim_dropped_ack) \
	    || { echo "sim_dropped_ack: no bad input"; exit 1; }; \
	for run in released sim_dropped_ack; do \
	    files="$(BENCH_CHECK_RTL)"; [ $$run = released ] || files="$$bad"; \
	    printf '%s\n' $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $$files $(BENCH_DIR)/tnr_cfg_sync_tb.sv > $$dir/$$run.f; \
	    $(call sim_run,$$dir/$$run.f,tnr_cfg_sync_tb) > $$dir/$$run.log 2>&1; echo $$? > $$dir/$$run.exit; \
	done; \
	if [ "$$(cat $$dir/released.exit)" != 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$dir/released.log | tail -1)" != "BENCH PASS" ]; then \
	    grep -m 1 -E '^BENCH FAIL' $$dir/released.log || tail -5 $$dir/released.log; \
	    echo "tnr_cfg_sync_tb: fails on the released crossing, log in $$dir/released.log"; exit 1; \
	fi; \
	echo "tnr_cfg_sync_tb: passes on the released crossing"; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$dir/sim_dropped_ack.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "sim_dropped_ack: tnr_cfg_sync_tb passed a bad input"; exit 1; \
	fi; \
	grep -q -E "$(BENCH_CHECK_FAULT)" $$dir/sim_dropped_ack.log \
	    || { echo "sim_dropped_ack: tnr_cfg_sync_tb failed otherwise, log in $$dir/sim_dropped_ack.log"; exit 1; }; \
	echo "sim_dropped_ack: tnr_cfg_sync_tb fails as expected ($$(grep -m 1 -o -E "$(BENCH_CHECK_FAULT).*" $$dir/sim_dropped_ack.log))"; \
	echo "bench checks: passed in $$((SECONDS - start)) s, logs in $$dir"

.PHONY: test-bench-checks

# ------------------------------------------------------------------------------
# ECO 3 testbench on release 1.2
# ------------------------------------------------------------------------------

# The resets runs of ECO 3's testbench, on 1.2's RTL (the ECO's RTL patch left out) and on 1.3's. On 1.2 the first
# STATUS snapshot after presetn alone can be one that the core took before the release, so both runs must fail
# there with the message below, and pass on 1.3. They are built and run as sign-off runs the bench, in Verilator
# from random starts, because the four-state simulator fails the resets runs from their unknown start.
ECO3_BENCH_DIR   := $(BUILD_ROOT)/tnr_eco3/cases/bench_on_1_2
ECO3_BENCH_RTL   := $(patsubst build/tnr_eco3/src/%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/tnr_eco3.json"))["files"]))'))
ECO3_PATCHES     := $(foreach level,$(ECO_CHAIN_tnr_eco3),$(sort $(wildcard eco/$(level).*.patch)))
ECO3_BENCH_SEEDS := 1:11 2:12
ECO3_BENCH_FAULT := after the release shows (STARTED|FRAMES) [0-9]+, which the core left at [0-9.]+ ns, before the release
ECO3_VERILATOR   := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                    --output-groups $(THREADS) -j $(THREADS)

test-eco3-bench:
	@rm -rf $(ECO3_BENCH_DIR); mkdir -p $(ECO3_BENCH_DIR)
	@start=$$SECONDS; dir=$(ECO3_BENCH_DIR); \
	for release in 1.2 1.3; do \
	    src=$$dir/$$release/src; mkdir -p $$src; cp -r rtl tb $$src/; \
	    for patch in $(ECO3_PATCHES); do \
	        [ $$release = 1.2 ] && [ $$patch = eco/tnr_eco3.rtl.patch ] && continue; \
	        patch -p1 -d $$src --forward --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	    done; \
	    $(ECO3_VERILATOR) --Mdir $$dir/$$release/obj --top-module tnr_tb -o bench -I$$src/tb \
	        $(wildcard $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_*.v) $(addprefix $$src/,$(ECO3_BENCH_RTL)) $$src/tb/tnr_tb.sv \
	        > $$dir/$$release/build.log 2>&1 \
	        || { tail -5 $$dir/$$release/build.log; echo "test-eco3-bench: no bench for $$release"; exit 1; }; \
	    for entry in $(ECO3_BENCH_SEEDS); do \
	        IFS=: read seed sim_seed <<< "$$entry"; log=$$dir/$$release/resets_$$seed.log; \
	        $$dir/$$release/obj/bench +verilator+seed+$$sim_seed +test=resets +seed=$$seed +verilator+rand+reset+2 \
	            +period_ns=$(CLK_PERIOD) > $$log 2>&1; \
	        result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	        if [ $$release = 1.3 ]; then \
	            [ "$$result" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log \
	                || { grep -m 1 '^BENCH FAIL' $$log || tail -5 $$log; echo "resets seed $$seed: fails on 1.3, log in $$log"; exit 1; }; \
	            echo "resets seed $$seed: passes on 1.3"; \
	        else \
	            [ "$$result" != "BENCH PASS" ] || { echo "resets seed $$seed: passes on 1.2, log in $$log"; exit 1; }; \
	            grep -q -E "$(ECO3_BENCH_FAULT)" $$log \
	                || { grep -m 1 '^BENCH FAIL' $$log || tail -5 $$log; echo "resets seed $$seed: fails otherwise on 1.2, log in $$log"; exit 1; }; \
	            echo "resets seed $$seed: fails on 1.2 as expected ($$(grep -m 1 -E "$(ECO3_BENCH_FAULT)" $$log))"; \
	        fi; \
	    done; \
	done; \
	echo "test-eco3-bench: passed in $$((SECONDS - start)) s, logs in $$dir"

.PHONY: test-eco3-bench

# ECO 3's unit testbench of the status crossing must pass on 1.3's unit and fail on the copy whose launch register
# is cleared by the core reset alone, where a snapshot loaded while the synchronizer of presetn reads low is shown.
STATUS_BENCH_DIR   := $(BUILD_ROOT)/tnr_eco3/cases/status_bench
STATUS_BENCH_FAULT := snapshot loaded at clk edge [0-9]+, where the synchronizer read presetn low

test-status-bench:
	@$(MAKE) --no-print-directory LEVEL=tnr_eco3 BUILD=$(BUILD_ROOT)/tnr_eco3 eco-src
	@rm -rf $(STATUS_BENCH_DIR); mkdir -p $(STATUS_BENCH_DIR)
	@set -o pipefail; start=$$SECONDS; dir=$(STATUS_BENCH_DIR); src=$(BUILD_ROOT)/tnr_eco3/src; \
	sed -f tests/cases/proof_launch_not_held.sed $$src/rtl/tnr_status_sync.sv > $$dir/tnr_status_sync.sv \
	    || { echo "launch_not_held: sed script failed"; exit 1; }; \
	cmp -s $$src/rtl/tnr_status_sync.sv $$dir/tnr_status_sync.sv && { echo "launch_not_held: no bad input"; exit 1; }; \
	for run in released launch_not_held; do \
	    unit=$$src/rtl/tnr_status_sync.sv; [ $$run = released ] || unit=$$dir/tnr_status_sync.sv; \
	    $(ECO3_VERILATOR) --Mdir $$dir/$$run --top-module tnr_status_sync_tb -o bench $$src/rtl/tnr_sync.sv $$unit \
	        $$src/tb/tnr_status_sync_tb.sv > $$dir/$$run.build.log 2>&1 \
	        || { tail -5 $$dir/$$run.build.log; echo "test-status-bench: no bench for $$run"; exit 1; }; \
	    $$dir/$$run/bench > $$dir/$$run.log 2>&1; \
	done; \
	grep -q '^BENCH PASS' $$dir/released.log && ! grep -q '^BENCH FAIL' $$dir/released.log \
	    || { grep -m 1 '^BENCH FAIL' $$dir/released.log || tail -5 $$dir/released.log; \
	         echo "tnr_status_sync_tb: fails on 1.3, log in $$dir/released.log"; exit 1; }; \
	echo "tnr_status_sync_tb: passes on 1.3 ($$(grep -m 1 -E '^[0-9]+ cases' $$dir/released.log))"; \
	! grep -q '^BENCH PASS' $$dir/launch_not_held.log \
	    || { echo "launch_not_held: tnr_status_sync_tb passed a bad input"; exit 1; }; \
	grep -q -E "$(STATUS_BENCH_FAULT)" $$dir/launch_not_held.log \
	    || { echo "launch_not_held: tnr_status_sync_tb failed otherwise, log in $$dir/launch_not_held.log"; exit 1; }; \
	echo "launch_not_held: tnr_status_sync_tb fails as expected ($$(grep -m 1 -o -E "$(STATUS_BENCH_FAULT)" $$dir/launch_not_held.log))"; \
	echo "test-status-bench: passed in $$((SECONDS - start)) s, logs in $$dir"

.PHONY: test-status-bench

# ------------------------------------------------------------------------------
# Formal
# ------------------------------------------------------------------------------

FORMAL_DIR ?= $(BUILD_ROOT)/formal
PROOF_DIR  := $(FORMAL_DIR)/$(LEVEL)
PROOF_JOB  := formal/tnr_status_reset.sby

# The RTL under proof is the level's own unless PROOF_RTL names a folder. A status crossing with the apb_released
# input (release 1.3) takes the second task set, and one without it (1.0 to 1.2) the first.
ifeq ($(LEVEL),tnr)
PROOF_RTL ?= rtl
else
PROOF_RTL ?= $(ECO_SRC)/rtl
endif
PROOF_TASKS      := ratio1 ratio3 ratio5 cover
PROOF_TASKS_ECO3 := first_snapshot apb_reset both_resets operating low_snapshot low_power_up cover_bound cover_resets \
                    cover_operating cover_floor

# Recovery of the status crossing after a reset, from any start state of both sides. TMPDIR is set to /tmp
# because yosys-abc can hang where it is long.
proof-status: $(ECO_READY)
	@mkdir -p $(PROOF_DIR)
	@start=$$SECONDS; status=0; log=$(PROOF_DIR)/status_reset.log; \
	[ -f $(PROOF_RTL)/tnr_status_sync.sv ] || { echo "proof-status: no $(PROOF_RTL)/tnr_status_sync.sv"; exit 1; }; \
	tasks="$(PROOF_TASKS)"; grep -q apb_released $(PROOF_RTL)/tnr_status_sync.sv && tasks="$(PROOF_TASKS_ECO3)"; \
	rm -rf $(PROOF_DIR)/status_reset_*; \
	PROOF_RTL=$(PROOF_RTL) TMPDIR=/tmp timeout 1200 sby -f -j 4 --prefix $(PROOF_DIR)/status_reset $(PROOF_JOB) $$tasks \
	    > $$log 2>&1 || status=1; \
	for task in $$tasks; do \
	    result=$$(cut -d ' ' -f 1 $(PROOF_DIR)/status_reset_$$task/status 2>/dev/null); \
	    echo "$$task: $${result:-no result}"; \
	    [ "$$result" = PASS ] || status=1; \
	done; \
	grep -E 'failed assertion|Unreached cover|ERROR' $$log; \
	echo "proof-status: $(PROOF_RTL), exit $$status in $$((SECONDS - start)) s, log in $$log"; exit $$status

# The first snapshot that STATUS loads after an APB reset was taken after presetn rose. This fails on 1.0 to 1.2
# (the specification's section 12.7), where it stays in as a listed miss, and passes on 1.3.
proof-first-snapshot: $(ECO_READY)
	@mkdir -p $(PROOF_DIR)
	@status=0; log=$(PROOF_DIR)/first_snapshot.log; rm -rf $(PROOF_DIR)/status_reset_first_snapshot; \
	PROOF_RTL=$(PROOF_RTL) TMPDIR=/tmp timeout 280 sby -f -j 4 --prefix $(PROOF_DIR)/status_reset $(PROOF_JOB) \
	    first_snapshot > $$log 2>&1 || status=1; \
	result=$$(cut -d ' ' -f 1 $(PROOF_DIR)/status_reset_first_snapshot/status 2>/dev/null); \
	echo "first_snapshot: $${result:-no result} on $(PROOF_RTL)"; [ "$$result" = PASS ] || status=1; \
	grep -m 1 -o -E 'failed assertion [^ ]+ at [^ ]+ step [0-9]+' $$log; exit $$status

# The level's status crossing against a copy changed by a sed script of tests/cases. Task equal compares STATUS in
# every step and task readable only where the pins and the pclk side let a read be answered. The default copy is
# the hand-made mutant of ECO 3 whose launch register is cleared by the core reset alone, which the verification
# plan (section 9.3) finds to differ from 1.3 only inside the APB reset, so the target expects equal to fail and
# readable to pass.
MITER_JOB    := formal/tnr_status_miter.sby
MITER_EDIT   ?= proof_launch_not_held.sed
MITER_EXPECT ?= equal:FAIL readable:PASS

proof-miter: $(ECO_READY)
	@set -o pipefail; folder=$(PROOF_DIR)/miter; rm -rf $$folder; mkdir -p $$folder/copy; start=$$SECONDS; status=0; \
	copy=$$folder/copy/tnr_status_sync_changed.sv; \
	sed -f tests/cases/$(MITER_EDIT) $(PROOF_RTL)/tnr_status_sync.sv \
	    | sed 's/^module tnr_status_sync /module tnr_status_sync_changed /' > $$copy \
	    || { echo "proof-miter: sed script failed"; exit 1; }; \
	sed 's/^module tnr_status_sync /module tnr_status_sync_changed /' $(PROOF_RTL)/tnr_status_sync.sv \
	    | cmp -s - $$copy && { echo "proof-miter: $(MITER_EDIT) changes nothing"; exit 1; }; \
	tasks=$$(for item in $(MITER_EXPECT); do echo $${item%%:*}; done); \
	PROOF_RTL=$(PROOF_RTL) MITER_COPY=$$folder/copy TMPDIR=/tmp timeout 2400 sby -f -j 2 --prefix $$folder/run \
	    $(MITER_JOB) $$tasks > $$folder/run.log 2>&1; \
	for item in $(MITER_EXPECT); do \
	    task=$${item%%:*}; expected=$${item#*:}; \
	    result=$$(cut -d ' ' -f 1 $$folder/run_$$task/status 2>/dev/null); \
	    step=$$(grep -m 1 -o -E "run_$$task.*failed assertion [^ ]+ at [^ ]+ step [0-9]+" $$folder/run.log | grep -o -E 'step [0-9]+'); \
	    echo "$$task: $${result:-no result}$${step:+ at $$step}, expected $$expected"; \
	    [ "$$result" = "$$expected" ] || status=1; \
	    [ "$$result" = FAIL ] && [ -z "$$step" ] && status=1; \
	done; \
	echo "proof-miter: $(PROOF_RTL) against $(MITER_EDIT), exit $$status in $$((SECONDS - start)) s, log in $$folder/run.log"; \
	exit $$status

# Case name, level of the RTL, the part it spoils (the job or the status crossing), the task, the edit and the
# assertion that must fail. An edit that starts with @ names a sed script in tests/cases.
PROOF_CASES := short_load:tnr:job:ratio5:s/LOAD_EDGES=8/LOAD_EDGES=7/:a_loaded \
               short_fresh:tnr:job:ratio5:s/FRESH_EDGES=16/FRESH_EDGES=15/:a_fresh \
               late_load:tnr:rtl:ratio5:/load.=/s/_q[^~]*~ack_sync/_q/:a_fresh \
               short_bound:tnr_eco3:job:apb_reset:s/BOUND_PCLK=4/BOUND_PCLK=3/:a_bound \
               open_request:tnr_eco3:rtl:first_snapshot:/assign.restart_hs/s/..~apb_released//:a_first_fresh \
               launch_not_held:tnr_eco3:rtl:low_power_up:@proof_launch_not_held.sed:a_low_request

test-proof:
	@$(MAKE) --no-print-directory LEVEL=tnr_eco3 BUILD=$(BUILD_ROOT)/tnr_eco3 eco-src
	@mkdir -p $(FORMAL_DIR)/cases
	@for entry in $(PROOF_CASES); do \
	    IFS=: read name level part task edit expected <<< "$$entry"; \
	    source=rtl; [ $$level = tnr ] || source=$(BUILD_ROOT)/$$level/src/rtl; \
	    folder=$(FORMAL_DIR)/cases/$$name; rm -rf $$folder; mkdir -p $$folder; \
	    if [ $$part = rtl ]; then \
	        cp $$source/tnr_reset_sync.sv $$folder/; \
	        if [ "$${edit#@}" != "$$edit" ]; then \
	            sed -f tests/cases/$${edit#@} $$source/tnr_status_sync.sv > $$folder/tnr_status_sync.sv \
	                || { echo "$$name: sed script failed"; exit 1; }; \
	        else \
	            sed "$$edit" $$source/tnr_status_sync.sv > $$folder/tnr_status_sync.sv; \
	        fi; \
	        cmp -s $$source/tnr_status_sync.sv $$folder/tnr_status_sync.sv && { echo "$$name: no bad input"; exit 1; }; \
	        cp $(PROOF_JOB) $$folder/job.sby; rtl=$$folder; \
	    else \
	        sed "/^$$task:/$$edit" $(PROOF_JOB) > $$folder/job.sby; \
	        cmp -s $(PROOF_JOB) $$folder/job.sby && { echo "$$name: no bad input"; exit 1; }; \
	        rtl=$$source; \
	    fi; \
	    if PROOF_RTL=$$rtl TMPDIR=/tmp timeout 120 sby -f -j 4 -d $$folder/run $$folder/job.sby $$task \
	        > $$folder/run.log 2>&1; then \
	        echo "$$name: proof passed a bad input"; exit 1; \
	    fi; \
	    grep -q -E "failed assertion tnr_status_reset\.([^ ]+\.)?$$expected " $$folder/run.log \
	        || { echo "$$name: proof failed otherwise"; exit 1; }; \
	    echo "$$name: proof fails as expected ($$(grep -m 1 -o -E 'failed assertion [^ ]+ at [^ ]+ step [0-9]+' $$folder/run.log))"; \
	done
	@log=$(FORMAL_DIR)/cases/miter_request.log; \
	if $(MAKE) --no-print-directory LEVEL=tnr_eco3 BUILD=$(BUILD_ROOT)/tnr_eco3 PROOF_DIR=$(FORMAL_DIR)/cases/miter_request \
	    MITER_EDIT=proof_request_not_held.sed MITER_EXPECT=readable:PASS proof-miter > $$log 2>&1; then \
	    echo "miter_request: miter passed a bad input"; exit 1; \
	fi; \
	grep -q -E '^readable: FAIL at step [0-9]+' $$log || { echo "miter_request: miter failed otherwise"; exit 1; }; \
	echo "miter_request: miter fails as expected ($$(grep -m 1 -E '^readable:' $$log))"

.PHONY: proof-status proof-first-snapshot proof-miter test-proof

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The IR feed points in each level's sign-off configuration are generated from the power grid of the released
# build, which an ECO keeps. make signoff stops before the long stages where the committed ones no longer fit it.
power-sources: $(GRID_BUILD)/pdn.odb
	for level in $(LEVELS); do python3 scripts/power_sources.py $(GRID_BUILD)/pdn.def signoff/$$level.toml || exit 1; done

check-power-sources: $(GRID_BUILD)/pdn.odb
	python3 scripts/power_sources.py --check $(GRID_BUILD)/pdn.def signoff/$(LEVEL).toml

.PHONY: power-sources check-power-sources

# Every stage to the GDS, the views and the hand-off set of each level in turn, since an ECO starts from the level
# before it. Then sign-off and the project's own checks on each final layout, one level at a time (a whole sign-off
# run takes most of the machine's memory), the status crossing's proof among them, and on 1.3 its miter. Each part
# runs whatever the others gave, and the target fails where any part failed. A project check is judged by
# scripts/pending.sh under the key LEVEL.CHECK, so each release is judged against its own rows. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
LEVEL_CHECKS := check-floorplan check-fanout check-stages check-slvt check-clock scan-shift four-state handoff-check \
                proof-status proof-first-snapshot
LEVEL_CHECKS_tnr_eco2 := check-leakage
LEVEL_CHECKS_tnr_eco3 := check-leakage proof-miter

signoff:
	@for level in $(LEVELS); do \
	    echo "=== build $$level"; \
	    $(MAKE) --no-print-directory LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level signoff-inputs || exit 1; \
	done
	@status=0; for level in $(LEVELS); do \
	    echo "=== level $$level"; \
	    $(MAKE) --no-print-directory LEVEL=$$level BUILD=$(BUILD_ROOT)/$$level signoff-level || status=1; \
	done; \
	exit $$status

ifeq ($(LEVEL),tnr)
SIGNOFF_VARS := -D build=$(BUILD)
else
SIGNOFF_VARS := -D build=$(BUILD) -D frozen=$(FROZEN_BUILD)
endif

signoff-inputs: check-power-sources $(BUILD)/tnr.gds $(VIEWS) $(HANDOFF_LIST)

signoff-level: signoff-inputs
	@status=0; \
	$(SIGNOFF) run -j $(THREADS) signoff/$(LEVEL).toml $(SIGNOFF_VARS) --out $(BUILD)/signoff $(SIGNOFF_ARGS) \
	    > $(BUILD)/signoff.log 2>&1 || status=1; \
	grep -E '^\s+fail|^figures|^SIGNOFF' $(BUILD)/signoff.log; \
	for check in $(LEVEL_CHECKS) $(LEVEL_CHECKS_$(LEVEL)); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check PLACED_DEF=$(ROUTED_DEF); result=$$?; \
	    verdict=$$(bash scripts/pending.sh $(LEVEL).$$check $$result) || status=1; \
	    echo "$$check: $$verdict"; \
	done; \
	exit $$status

.PHONY: signoff signoff-inputs signoff-level

# The verdict rule on two bad inputs: a listed check that passes, and an unlisted check that fails
test-pending:
	@if out=$$(bash scripts/pending.sh tnr_eco2.check-leakage 0); then \
	    echo "pending_listed_pass: passed as '$$out'"; exit 1; fi; \
	echo "pending_listed_pass: fails as expected ($$out)"
	@if out=$$(bash scripts/pending.sh tnr.check-nothing 1); then \
	    echo "pending_unlisted_fail: passed as '$$out'"; exit 1; fi; \
	echo "pending_unlisted_fail: fails as expected ($$out)"

.PHONY: test-pending

# ------------------------------------------------------------------------------
# Each check seen to fail on a bad input
# ------------------------------------------------------------------------------

# Case script, the layout it spoils, the check, the variable that points the check at it, and the failure expected
CHECK_CASES := flow_flipped_buffer:floorplan:check-floorplan:FLOORPLAN_DEF:FAIL.*pins.face.west \
               flow_broken_chain:detail_place:check-floorplan:PLACED_DEF:FAIL.chain \
               flow_wide_fanout:detail_place:check-fanout:PLACED_DEF:over.24:.u_search \
               flow_far_stage:detail_place:check-stages:PLACED_DEF:[0-9]{2}.stages.more \
               flow_slvt_heavy:detail_place:check-slvt:PLACED_DEF:FAIL.SLVT \
               flow_swapped_gate:detail_place:equiv:PLACED_DEF:Verdict:.NOT-EQUIVALENT

# Case script, the stage it spoils the input of, and the failure expected of that stage. The ECO 1 stage's case
# starts from the released final database.
GUARD_CASES := flow_open_output:floorplan:endpoints:.65.timing.endpoints.are.unconstrained \
               flow_lost_register:floorplan:constraints:.2.warnings \
               flow_moved_macros:global_place:macros:.3.placement.faults \
               flow_open_supply:global_place:supply:.1.supply.pins.are.unconnected \
               flow_unmet_hold:tnr_eco1:violations.left.after.3.rounds

test-checks: $(BUILD)/detail_place.odb $(BUILD)/final.odb
	@mkdir -p $(BUILD)/cases
	@for entry in $(GUARD_CASES); do \
	    IFS=: read name stage expected <<< "$$entry"; \
	    case=$(BUILD)/cases/$$name; rm -rf $$case; mkdir -p $$case; \
	    GOOD_BUILD=$(BUILD) CASE_BUILD=$$case $(PNR_RUN) -log $$case/case.log tests/cases/$$name.tcl > /dev/null 2>&1 \
	        || { echo "$$name: no bad input"; exit 1; }; \
	    sdc=$(FLOW_SDC); [ -f $$case/constraints.sdc ] && sdc=$$case/constraints.sdc; \
	    if BUILD=$$case FROZEN_BUILD=$(RELEASED_BUILD) FLOW_SDC=$$sdc $(PNR_RUN) -log $$case/$$stage.log flow/$$stage.tcl > /dev/null 2>&1; then \
	        echo "$$name: $$stage passed a bad input"; exit 1; \
	    fi; \
	    grep -q -E "$$expected" $$case/$$stage.log || { echo "$$name: $$stage failed otherwise"; exit 1; }; \
	    echo "$$name: $$stage fails as expected ($$(grep -o -E "$$expected" $$case/$$stage.log))"; \
	done
	@for entry in $(CHECK_CASES); do \
	    IFS=: read name layout check variable expected <<< "$$entry"; \
	    GOOD_DEF=$(BUILD)/$$layout.def BAD_DEF=$(BUILD)/cases/$$name.def \
	        $(OPENROAD_RUN) tests/cases/$$name.tcl > $(BUILD)/cases/$$name.log 2>&1 || { echo "$$name: no bad input"; exit 1; }; \
	    if $(MAKE) --no-print-directory $$check $$variable=$(BUILD)/cases/$$name.def > $(BUILD)/cases/$$name.out 2>&1; then \
	        echo "$$name: $$check passed a bad input"; exit 1; \
	    fi; \
	    grep -q -E "$$expected" $(BUILD)/cases/$$name.out || { echo "$$name: $$check failed otherwise"; exit 1; }; \
	    echo "$$name: $$check fails as expected"; \
	done

# The ECO 2 stage on a base layout whose heaviest inverter net is driven by a weak cell of the same footprint: the
# net breaks the slew limit before the stage changes anything, and the stage must stop on a fault that no changed
# cell explains.
ECO2_BASE  := $(BUILD_ROOT)/$(BASE_LEVEL_tnr_eco2)
ECO2_CASE  := $(BUILD_ROOT)/tnr_eco2/cases/flow_weak_driver
ECO2_FAULT := eco: [0-9]+ faults with no changed cell on their paths

test-eco2-stage:
	@mkdir -p $(ECO2_CASE)
	@$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL_tnr_eco2) eco > $(ECO2_CASE).base.log 2>&1 \
	    || { tail -5 $(ECO2_CASE).base.log; echo "flow_weak_driver: no base layout"; exit 1; }
	@rm -rf $(ECO2_CASE); mkdir -p $(ECO2_CASE)
	@GOOD_BUILD=$(ECO2_BASE) CASE_BUILD=$(ECO2_CASE)/frozen \
	    $(PNR_RUN) -log $(ECO2_CASE)/case.log tests/cases/flow_weak_driver.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ECO2_CASE)/case.log; echo "flow_weak_driver: no bad input"; exit 1; }
	@grep '^flow_weak_driver' $(ECO2_CASE)/case.log
	@if BUILD=$(ECO2_CASE) FROZEN_BUILD=$(ECO2_CASE)/frozen $(PNR_RUN) -log $(ECO2_CASE)/tnr_eco2.log flow/tnr_eco2.tcl \
	        > /dev/null 2>&1; then \
	    echo "flow_weak_driver: tnr_eco2 passed a bad input"; exit 1; \
	fi
	@grep -q -E '$(ECO2_FAULT)' $(ECO2_CASE)/tnr_eco2.log \
	    || { tail -5 $(ECO2_CASE)/tnr_eco2.log; echo "flow_weak_driver: tnr_eco2 failed otherwise"; exit 1; }
	@echo "flow_weak_driver: tnr_eco2 fails as expected ($$(grep -m 1 -o -E '$(ECO2_FAULT)' $(ECO2_CASE)/tnr_eco2.log))"

.PHONY: test-eco2-stage

# The ECO 3 stage on a base layout whose core reset synchronizer has an open delay stage: the value that each
# status register takes in reset is then unknown, and the stage must stop before it changes anything.
ECO3_BASE  := $(BUILD_ROOT)/$(BASE_LEVEL_tnr_eco3)
ECO3_CASE  := $(BUILD_ROOT)/tnr_eco3/cases/flow_loose_reset
ECO3_FAULT := eco: .+ has no constant D in reset

test-eco3-stage:
	@mkdir -p $(ECO3_CASE)
	@$(MAKE) --no-print-directory LEVEL=$(BASE_LEVEL_tnr_eco3) eco > $(ECO3_CASE).base.log 2>&1 \
	    || { tail -5 $(ECO3_CASE).base.log; echo "flow_loose_reset: no base layout"; exit 1; }
	@rm -rf $(ECO3_CASE); mkdir -p $(ECO3_CASE)
	@GOOD_BUILD=$(ECO3_BASE) CASE_BUILD=$(ECO3_CASE)/frozen \
	    $(PNR_RUN) -log $(ECO3_CASE)/case.log tests/cases/flow_loose_reset.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ECO3_CASE)/case.log; echo "flow_loose_reset: no bad input"; exit 1; }
	@grep '^flow_loose_reset' $(ECO3_CASE)/case.log
	@if BUILD=$(ECO3_CASE) FROZEN_BUILD=$(ECO3_CASE)/frozen $(PNR_RUN) -log $(ECO3_CASE)/tnr_eco3.log flow/tnr_eco3.tcl \
	        > /dev/null 2>&1; then \
	    echo "flow_loose_reset: tnr_eco3 passed a bad input"; exit 1; \
	fi
	@grep -q -E '$(ECO3_FAULT)' $(ECO3_CASE)/tnr_eco3.log \
	    || { tail -5 $(ECO3_CASE)/tnr_eco3.log; echo "flow_loose_reset: tnr_eco3 failed otherwise"; exit 1; }
	@echo "flow_loose_reset: tnr_eco3 fails as expected ($$(grep -m 1 -o -E '$(ECO3_FAULT)' $(ECO3_CASE)/tnr_eco3.log))"

.PHONY: test-eco3-stage

# The clock check reads the final layout and its parasitics, so its case runs apart from the placed ones.
test-clock-check: $(VIEWS)
	@mkdir -p $(BUILD)/cases
	@GOOD_DEF=$(ROUTED_DEF) BAD_DEF=$(BUILD)/cases/flow_late_port_clock.def \
	    $(OPENROAD_RUN) tests/cases/flow_late_port_clock.tcl > $(BUILD)/cases/flow_late_port_clock.log 2>&1 \
	    || { echo "flow_late_port_clock: no bad input"; exit 1; }
	@if $(MAKE) --no-print-directory check-clock ROUTED_DEF=$(BUILD)/cases/flow_late_port_clock.def CLOCK_CORNERS=SS \
	        > $(BUILD)/cases/flow_late_port_clock.out 2>&1; then \
	    echo "flow_late_port_clock: check-clock passed a bad input"; exit 1; \
	fi
	@grep -q -E 'FAIL +SS port registers' $(BUILD)/cases/flow_late_port_clock.out \
	    || { echo "flow_late_port_clock: check-clock failed otherwise"; exit 1; }
	@grep -E '^FAIL' $(BUILD)/cases/flow_late_port_clock.out
	@echo "flow_late_port_clock: check-clock fails as expected"

.PHONY: test-checks test-clock-check

# Six views spoiled in a copy of the hand-off set, and the failure expected of each
HANDOFF_CASE   := $(BUILD)/cases/handoff_spoiled
HANDOFF_FAULTS := 'FAIL SS pin in_pixel\[5\] missing from the LEF' \
                  'FAIL TT pin pready missing from the Liberty' \
                  'FAIL FF net .+ has loads but no parasitics' \
                  'FAIL 1 x warning STA-0366: port .scan_enable. not found' \
                  'FAIL func unconstrained endpoint out_data\[7\]' \
                  'FAIL gds top cells: tnr, tnr_stale'

test-handoff: $(HANDOFF_LIST)
	@mkdir -p $(BUILD)/cases
	@rm -rf $(HANDOFF_CASE) $(HANDOFF_CASE)_check
	@$(PYTHON_EXE) tests/cases/handoff_spoiled.py $(HANDOFF) $(HANDOFF_CASE) || { echo "handoff_spoiled: no bad input"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_CASE) > $(HANDOFF_CASE).out 2>&1; then \
	    echo "handoff_spoiled: handoff-check passed a bad set"; exit 1; \
	fi
	@status=0; for expected in $(HANDOFF_FAULTS); do \
	    grep -m 1 -E "$$expected" $(HANDOFF_CASE).out || { echo "handoff_spoiled: no failure like $$expected"; status=1; }; \
	done; exit $$status
	@grep -E '^handoff check' $(HANDOFF_CASE).out
	@echo "handoff_spoiled: handoff-check fails as expected"

.PHONY: test-handoff

# Feed points left from an outline one M8 pitch lower and one M7 pitch narrower than the build's
test-power-sources: $(BUILD)/pdn.odb
	@mkdir -p $(BUILD)/cases
	@python3 tests/cases/power_stale_sources.py $(BUILD)/pdn.def signoff/tnr.toml $(BUILD)/cases/power_stale_sources.toml
	@if python3 scripts/power_sources.py --check $(BUILD)/pdn.def $(BUILD)/cases/power_stale_sources.toml \
	        > $(BUILD)/cases/power_stale_sources.out 2>&1; then \
	    echo "power_stale_sources: check-power-sources passed a stale block"; exit 1; \
	fi
	@grep -E '^FAIL power sources' $(BUILD)/cases/power_stale_sources.out \
	    || { echo "power_stale_sources: check-power-sources failed otherwise"; exit 1; }
	@echo "power_stale_sources: check-power-sources fails as expected"

# The clone pass on a netlist with a register over 24 sinks: the fanout check fails before placement and passes
# after it, and the placed netlist with its register copies is proved equal to the RTL. A copy that loads another
# D must then fail the proof: on the eight-unit design the copies' job ends undecided (exit 2) rather than with a
# counterexample, and an undecided proof fails the check too.
CLONE_CASE := $(BUILD)/cases/flow_copied_gates

test-clone: $(BUILD)/detail_place.odb
	@rm -rf $(CLONE_CASE); mkdir -p $(CLONE_CASE)
	@GOOD_BUILD=$(BUILD) CASE_BUILD=$(CLONE_CASE) $(PNR_RUN) -log $(CLONE_CASE)/case.log tests/cases/flow_copied_gates.tcl \
	    > /dev/null 2>&1 || { tail -5 $(CLONE_CASE)/case.log; echo "flow_copied_gates: no bad input"; exit 1; }
	@if $(MAKE) --no-print-directory check-fanout PLACED_DEF=$(CLONE_CASE)/scan_swap.def > $(CLONE_CASE)/before.out 2>&1; then \
	    echo "flow_copied_gates: check-fanout passed the bad input"; exit 1; \
	fi
	@grep -E '^over 24' $(CLONE_CASE)/before.out || { echo "flow_copied_gates: check-fanout failed otherwise"; exit 1; }
	@for stage in global_place scan_stitch detail_place; do \
	    BUILD=$(CLONE_CASE) $(PNR_RUN) -log $(CLONE_CASE)/$$stage.log flow/$$stage.tcl > /dev/null 2>&1 \
	        || { tail -20 $(CLONE_CASE)/$$stage.log; exit 1; }; \
	done
	@grep -E '^clone: ' $(CLONE_CASE)/global_place.log
	@grep -q -E '^clone: .*, [1-9][0-9]* cloned' $(CLONE_CASE)/global_place.log \
	    || { echo "flow_copied_gates: nothing cloned"; exit 1; }
	@$(MAKE) -s --no-print-directory check-fanout PLACED_DEF=$(CLONE_CASE)/detail_place.def
	@BUILD=$(CLONE_CASE) $(EQUIV_RUN) $(CLONE_CASE)/detail_place.def
	@GOOD_DEF=$(CLONE_CASE)/detail_place.def BAD_DEF=$(CLONE_CASE)/wrong_clone.def \
	    $(OPENROAD_RUN) tests/cases/flow_wrong_clone.tcl > $(CLONE_CASE)/wrong_clone.log 2>&1 \
	    || { echo "flow_wrong_clone: no bad input"; exit 1; }
	@mkdir -p $(CLONE_CASE)/wrong
	@if BUILD=$(CLONE_CASE)/wrong $(EQUIV_RUN) $(CLONE_CASE)/wrong_clone.def > $(CLONE_CASE)/wrong_clone.out 2>&1; then \
	    echo "flow_wrong_clone: equiv passed a wrong copy"; exit 1; \
	fi
	@grep -q -E 'register copies: exit [12]' $(CLONE_CASE)/wrong_clone.out \
	    || { echo "flow_wrong_clone: equiv failed otherwise"; exit 1; }
	@echo "flow_wrong_clone: equiv fails as expected ($$(grep -o -E 'register copies: exit [12]' $(CLONE_CASE)/wrong_clone.out))"

test-checks: test-power-sources test-clone

.PHONY: test-power-sources test-clone

# ------------------------------------------------------------------------------
# Bench at four units
# ------------------------------------------------------------------------------

BENCH_TOP    := $(call json_field,["bench"]["top"])
BENCH_FILES  := $(call json_field,["bench"]["files"])
BENCH_INC    := $(call json_field,["bench"]["inc"])
CLK_PERIOD   := $(call json_field,["clocks"][0]["period_ns"])

# The workload run with four absolute-difference units a column, where the slot is 112 cycles
workload-4:
	@mkdir -p $(SIM_DIR)/workload4
	@log=$(SIM_DIR)/workload4/sim.log; \
	{ echo "+define+TNR_AD_PER_COL=4"; printf '+incdir+%s\n' $(BENCH_INC); \
	  printf '%s\n' $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(RTL_FILES) $(BENCH_FILES); } \
	    > $(SIM_DIR)/workload4/sources.f; \
	status=0; $(call sim_run,$(SIM_DIR)/workload4/sources.f,$(BENCH_TOP)) +test=workload +ad_per_col=4 \
	    +period_ns=$(CLK_PERIOD) > $$log 2>&1 || status=1; \
	grep -E '^(FIGURE|workload:)' $$log || tail -5 $$log; \
	grep -qx 'FIGURE block_cycles 112' $$log || status=1; \
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] || status=1; \
	echo "workload-4: exit $$status, log in $$log"; exit $$status

.PHONY: workload-4

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	@SIGNOFF="$(SIGNOFF)" MAKE="$(MAKE)" PLACED_DEF=$(PLACED_DEF) bash scripts/ci.sh

.PHONY: ci

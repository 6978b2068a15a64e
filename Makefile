# ----------------------------------------------------------------------------
# Makefile : build of the Jostaberry-TRK block
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes: each stage has a stamp
# holding the hashes of its scripts, settings and input files, and the stamp file
# is rewritten only when that text changes.

SHELL       := /bin/bash
.DEFAULT_GOAL := place

# LEVEL=trk16 builds the sixteen-channel derivative, whose design description
# defines four lanes, and LEVEL=trk160 the 160 MHz grade of the block, with its
# own function-mode constraints; the settings in flow/config/LEVEL override the block's.
LEVEL       ?= trk
DESIGN      := $(if $(filter trk,$(LEVEL)),design.json,designs/$(LEVEL).json)
FLOW_CONFIG := $(if $(filter trk,$(LEVEL)),flow/config,flow/config/$(LEVEL))
# cfg(NAME): the settings file of NAME, and the block's own under an override
cfg          = $(FLOW_CONFIG)/$(1).tcl $(filter-out $(FLOW_CONFIG)/$(1).tcl,flow/config/$(1).tcl)
TOP         := trk_top
BUILD       := build/$(LEVEL)
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
FUNC_SDC    := $(firstword $(wildcard constraints/$(LEVEL)_func.sdc) constraints/trk_func.sdc)
SHIFT_SDC   := constraints/trk_shift.sdc

include tools/tools.mk
include flow/config/kit.mk
include tools/equiv.mk
include flow/eco.mk
-include tests/sim.mk
include eco/eco.mk
include flow/views.mk


PACKAGES    := $(wildcard rtl/*_pkg.sv)
RTL_FILES   ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null), \
                    $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/*.sv)))
# Taken afresh in every make, since a make for another LEVEL exports its own
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines") or []))')

export TOP BUILD RTL_FILES RTL_DEFINES FLOW_CONFIG
export SDC_FILE := $(FUNC_SDC)

# The grade's and the derivative's base revisions add their rate write-back
# targets to the constraints of synthesis and layout; sign-off, the views and
# the ECO revision take FUNC_SDC.
RATE_SDC    := $(if $(ECO_REVISION),,$(wildcard constraints/$(LEVEL)_rate.sdc))
ifneq ($(RATE_SDC),)
export SDC_FILE := $(BUILD)/layout.sdc
endif

KIT_FILES   := flow/config/kit.mk tools/tools.mk
PNR_COMMON  := flow/kit.tcl flow/report.tcl $(KIT_FILES) $(SDC_FILE)
LAYOUT_CFG  := $(call cfg,floorplan) $(call cfg,place)

# stamp(FILES, WORDS): hashes of FILES and the WORDS, rewritten only on a change
define stamp
@mkdir -p $(STAMPS) $(LOGS)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# layout(STAGE): one layout stage, its log and its time
define layout
@echo "layout stage $(1)"
@/usr/bin/time -f "$(1) %e s" -a -o $(LOGS)/times.txt $(PNR) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
    || { tail -25 $(LOGS)/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place cts route final gds signoff signoff-level early image unit-image cell-origin unit-area unit-area-final buffer-origin hold-origin scan-hold-report power-breakdown versions FORCE \
        check-floorplan check-floorplan-final check-floorplan-bad check-rate check-rate-bad check-topmetal2 check-topmetal2-bad check-clock check-clock-bad \
        lane-proof lane-proof-bad check-release-gds check-release-gds-bad grade-sdc check-grade-sdc check-grade-sdc-bad

# ============================================================================
# Synthesis
# ============================================================================
synth: $(BUILD)/synth/$(TOP).v

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(RATE_SDC) $(SYNTH_SCRIPT) $(KIT_FILES),$(SYNTH_EFFORT) $(THREADS) $(RTL_FILES) $(RTL_DEFINES)$(if $(RATE_SDC), $(SDC_FILE)))

$(BUILD)/layout.sdc: $(FUNC_SDC) $(RATE_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth.sha $(if $(RATE_SDC),$(BUILD)/layout.sdc)
	@echo "synthesis of $(TOP)"
	@/usr/bin/time -f "synth %e s" -a -o $(LOGS)/times.txt $(SYNTH) $(BUILD)/synth > $(LOGS)/synth.log 2>&1 \
	    || { tail -25 $(LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/synth.log

# ============================================================================
# Floorplan, grid and scan flops
# ============================================================================
floorplan: $(BUILD)/floorplan.odb

$(STAMPS)/floorplan.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$< flow/floorplan.tcl $(call cfg,floorplan) $(call cfg,scan) $(PNR_COMMON),$(THREADS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout,floorplan)

$(STAMPS)/grid.sha: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/grid.tcl $(call cfg,grid) $(PNR_COMMON),$(THREADS))

$(BUILD)/grid.odb: $(STAMPS)/grid.sha
	$(call layout,grid)

$(STAMPS)/scan_swap.sha: $(BUILD)/grid.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(call cfg,scan) $(PNR_COMMON),$(THREADS))

$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call layout,scan_swap)

# ============================================================================
# Placement
# ============================================================================
place: $(BUILD)/placed.def $(BUILD)/placed.png $(BUILD)/units.png

$(STAMPS)/global.sha: $(BUILD)/scan_swap.odb FORCE
	$(call stamp,$< flow/global.tcl $(call cfg,place) $(PNR_COMMON),$(THREADS))

$(BUILD)/global.odb: $(STAMPS)/global.sha
	$(call layout,global)

$(STAMPS)/spares.sha: $(BUILD)/global.odb FORCE
	$(call stamp,$< flow/spares.tcl $(call cfg,spares) $(call cfg,floorplan) $(call cfg,scan) $(PNR_COMMON),$(THREADS))

$(BUILD)/spares.odb: $(STAMPS)/spares.sha
	$(call layout,spares)

$(STAMPS)/scan_stitch.sha: $(BUILD)/spares.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(call cfg,scan) $(PNR_COMMON),$(THREADS))

$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call layout,scan_stitch)

$(STAMPS)/detail.sha: $(BUILD)/scan_stitch.odb FORCE
	$(call stamp,$< flow/detail.tcl $(call cfg,place) $(PNR_COMMON),$(THREADS))

ifeq ($(ECO_REVISION),)
$(BUILD)/placed.odb $(BUILD)/placed.def &: $(STAMPS)/detail.sha
	$(call layout,detail)
endif

$(BUILD)/placed.png: $(BUILD)/placed.def scripts/layout_image.tcl
	@IMAGE_DEF=$(BUILD)/placed.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(LOGS)/image.log 2>&1 \
	    || { tail -25 $(LOGS)/image.log; exit 1; }

unit-image: $(BUILD)/units.png

$(BUILD)/units.png: $(BUILD)/placed.def scripts/unit_image.py
	@$(PYTHON_EXE) scripts/unit_image.py --def $< --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --out $@ > $(LOGS)/unit_image.log 2>&1 \
	    || { tail -25 $(LOGS)/unit_image.log; exit 1; }

# ============================================================================
# Checks
# ============================================================================
# The ECO revision has spent spare cells on the change, so its layout is not
# held to the spare plan.
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --report $(BUILD)/floorplan.rpt --lef $(CELL_LEF) $(MACRO_LEFS) \
                  --netlist $(BUILD)/synth/$(TOP).v $(if $(ECO_REVISION),,--spares $(BUILD)/spares.rpt) \
                  --settings $(foreach name,floorplan scan spares cts place,$(FLOW_CONFIG)/$(name).tcl)

check-floorplan: $(BUILD)/placed.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/placed.def

# The spare share is taken of the delivered layout's placed cells.
check-floorplan-final: $(BUILD)/placed.def $(BUILD)/final.def
	$(CHECK_FLOORPLAN) --def $(BUILD)/placed.def --final-def $(BUILD)/final.def

# The bad cases are made from the placed layout and must fail the check.
check-floorplan-bad: $(BUILD)/placed.def tests/cases/floorplan_bad.py
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad.def
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad.def; then \
	    echo "check_floorplan passed the bad layout"; exit 1; \
	else echo "check_floorplan failed on the bad layout, as it must"; fi
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_aspect.def aspect
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad_aspect.def > $(BUILD)/floorplan_bad_aspect.txt; then \
	    echo "check_floorplan passed a die 110 um too wide"; exit 1; \
	elif ! grep -q "^FAIL outline: die" $(BUILD)/floorplan_bad_aspect.txt; then \
	    echo "check_floorplan failed a die 110 um too wide, but not on its aspect ratio"; exit 1; \
	else grep "^FAIL outline" $(BUILD)/floorplan_bad_aspect.txt; echo "check_floorplan failed on a die 110 um too wide, as it must"; fi
	@if grep -q "^set die_exact" $(FLOW_CONFIG)/floorplan.tcl; then \
	    python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_grown.def grown; \
	    if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad_grown.def > $(BUILD)/floorplan_bad_grown.txt; then \
	        echo "check_floorplan passed a die 2.7% larger than the block's"; exit 1; \
	    elif ! grep -q "^FAIL outline: die .* not the block's" $(BUILD)/floorplan_bad_grown.txt; then \
	        echo "check_floorplan failed a die 2.7% larger than the block's, but not on its die"; exit 1; \
	    else grep "^FAIL outline: die" $(BUILD)/floorplan_bad_grown.txt; \
	        echo "check_floorplan failed on a die 2.7% larger than the block's, as it must"; fi; \
	fi
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_util.def utilization \
	    $(BUILD)/floorplan.rpt $(BUILD)/floorplan_bad_util.rpt
	@if $(CHECK_FLOORPLAN:$(BUILD)/floorplan.rpt=$(BUILD)/floorplan_bad_util.rpt) --def $(BUILD)/floorplan_bad_util.def \
	        > $(BUILD)/floorplan_bad_util.txt; then \
	    echo "check_floorplan passed a core sized for 15% less area"; exit 1; \
	elif ! grep -q "^FAIL outline: starting utilization" $(BUILD)/floorplan_bad_util.txt; then \
	    echo "check_floorplan failed a core sized for 15% less area, but not on its utilization"; exit 1; \
	else grep "^FAIL outline" $(BUILD)/floorplan_bad_util.txt; echo "check_floorplan failed on a core sized for 15% less area, as it must"; fi
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_spares.def spares
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad_spares.def > $(BUILD)/floorplan_bad_spares.txt; then \
	    echo "check_floorplan passed a layout without the cfg spare cluster"; exit 1; \
	elif ! grep -q "^FAIL spares: cluster cfg is missing" $(BUILD)/floorplan_bad_spares.txt; then \
	    echo "check_floorplan failed a layout without the cfg spare cluster, but not on the cluster"; exit 1; \
	else grep "^FAIL spares: cluster cfg" $(BUILD)/floorplan_bad_spares.txt; echo "check_floorplan failed on a layout without the cfg spare cluster, as it must"; fi
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_chain.def chain
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad_chain.def > $(BUILD)/floorplan_bad_chain.txt; then \
	    echo "check_floorplan passed a spare flop off its scan chain"; exit 1; \
	elif ! grep -q "^FAIL spares: 1 spare flops not on a scan chain" $(BUILD)/floorplan_bad_chain.txt; then \
	    echo "check_floorplan failed a spare flop off its scan chain, but not on the spare flop"; exit 1; \
	else grep "^FAIL spares: 1 spare flops not on a scan chain" $(BUILD)/floorplan_bad_chain.txt; echo "check_floorplan failed on a spare flop off its scan chain, as it must"; fi
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/placed.def --final-def $(BUILD)/floorplan.def > $(BUILD)/floorplan_bad_share.txt; then \
	    echo "check_floorplan passed the spares against the floorplan's cells as the delivered layout"; exit 1; \
	elif ! grep -q "^FAIL spares: .* placed cells of the delivered layout, over 3%" $(BUILD)/floorplan_bad_share.txt; then \
	    echo "check_floorplan failed the spares against the floorplan's cells, but not on their share"; exit 1; \
	else grep "^FAIL spares: .* over 3%" $(BUILD)/floorplan_bad_share.txt; echo "check_floorplan failed on a delivered layout too small for the spares, as it must"; fi
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_gated.def gated
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad_gated.def > $(BUILD)/floorplan_bad_gated.txt; then \
	    echo "check_floorplan passed a grid spare flop on a gated tree"; exit 1; \
	elif ! grep -q "^FAIL spares: 1 grid spare flops off a free-running clock tree" $(BUILD)/floorplan_bad_gated.txt; then \
	    echo "check_floorplan failed a grid spare flop on a gated tree, but not on its clock"; exit 1; \
	else grep "^FAIL spares: 1 grid spare flops off" $(BUILD)/floorplan_bad_gated.txt; echo "check_floorplan failed on a grid spare flop on a gated tree, as it must"; fi
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_port_reset.def port_reset
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad_port_reset.def > $(BUILD)/floorplan_bad_port_reset.txt; then \
	    echo "check_floorplan passed a grid spare flop on the reset port"; exit 1; \
	elif ! grep -q "^FAIL spares: 1 grid spare flops on a port reset" $(BUILD)/floorplan_bad_port_reset.txt; then \
	    echo "check_floorplan failed a grid spare flop on the reset port, but not on its reset"; exit 1; \
	else grep "^FAIL spares: 1 grid spare flops on a port reset" $(BUILD)/floorplan_bad_port_reset.txt; echo "check_floorplan failed on a grid spare flop on the reset port, as it must"; fi
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_ties.def ties
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad_ties.def > $(BUILD)/floorplan_bad_ties.txt; then \
	    echo "check_floorplan passed a tie on two macros"; exit 1; \
	elif ! grep -q "^FAIL ties: 1 ties on pins of two macros" $(BUILD)/floorplan_bad_ties.txt; then \
	    echo "check_floorplan failed a tie on two macros, but not on the tie"; exit 1; \
	else grep "^FAIL ties: 1 ties on pins of two macros" $(BUILD)/floorplan_bad_ties.txt; echo "check_floorplan failed on a tie on two macros, as it must"; fi
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_tie_level.def tie_level
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad_tie_level.def > $(BUILD)/floorplan_bad_tie_level.txt; then \
	    echo "check_floorplan passed a low SRAM pin on a high tie"; exit 1; \
	elif ! grep -q "^FAIL ties: 1 constant SRAM pins on a tie of the other level" $(BUILD)/floorplan_bad_tie_level.txt; then \
	    echo "check_floorplan failed a low SRAM pin on a high tie, but not on its level"; exit 1; \
	else grep "^FAIL ties: 1 constant SRAM pins on a tie of the other level" $(BUILD)/floorplan_bad_tie_level.txt; echo "check_floorplan failed on a low SRAM pin on a high tie, as it must"; fi
	python3 tests/cases/floorplan_bad.py $(BUILD)/placed.def $(BUILD)/floorplan_bad_tie_open.def tie_open
	@if $(CHECK_FLOORPLAN) --def $(BUILD)/floorplan_bad_tie_open.def > $(BUILD)/floorplan_bad_tie_open.txt; then \
	    echo "check_floorplan passed a constant SRAM pin left open"; exit 1; \
	elif ! grep -q "^FAIL ties: 1 constant SRAM pins open" $(BUILD)/floorplan_bad_tie_open.txt; then \
	    echo "check_floorplan failed a constant SRAM pin left open, but not on the pin"; exit 1; \
	else grep "^FAIL ties: 1 constant SRAM pins open" $(BUILD)/floorplan_bad_tie_open.txt; echo "check_floorplan failed on a constant SRAM pin left open, as it must"; fi

# Sign-off folders of the derivative carry its name
SIGNOFF_SUFFIX := $(if $(filter trk,$(LEVEL)),,-$(LEVEL))

early: $(BUILD)/placed.def
	$(PIN) signoff run signoff/$(LEVEL).toml --early $(BUILD)/placed.def --out build/signoff-early$(SIGNOFF_SUFFIX) -j $(THREADS)

# ============================================================================
# Clock tree and repair
# ============================================================================
cts: $(BUILD)/cts.def

$(STAMPS)/cts.sha: $(BUILD)/placed.odb FORCE
	$(call stamp,$< flow/cts.tcl $(call cfg,cts) $(LAYOUT_HOOKS) $(LAYOUT_CFG) $(PNR_COMMON),$(THREADS))

$(BUILD)/cts.odb $(BUILD)/cts.def &: $(STAMPS)/cts.sha
	$(call layout,cts)

# ============================================================================
# Routing
# ============================================================================
route: $(BUILD)/routed.def $(BUILD)/routed.png

$(STAMPS)/groute.sha: $(BUILD)/cts.odb FORCE
	$(call stamp,$< flow/spare_layers.tcl $(call cfg,spares) $(LAYOUT_HOOKS) flow/groute.tcl $(call cfg,route) $(call cfg,cts) $(LAYOUT_CFG) $(PNR_COMMON),$(THREADS))

$(BUILD)/groute.odb: $(STAMPS)/groute.sha
	$(call layout,groute)

$(STAMPS)/droute.sha: $(BUILD)/groute.odb FORCE
	$(call stamp,$< flow/parasitics.tcl flow/spare_layers.tcl $(call cfg,spares) $(LAYOUT_HOOKS) flow/droute.tcl $(call cfg,route) $(LAYOUT_CFG) $(PNR_COMMON),$(THREADS))

$(BUILD)/droute.odb: $(STAMPS)/droute.sha
	$(call layout,droute)

$(STAMPS)/eco.sha: $(BUILD)/droute.odb FORCE
	$(call stamp,$< flow/parasitics.tcl flow/spare_layers.tcl $(call cfg,spares) $(LAYOUT_HOOKS) flow/eco.tcl $(call cfg,eco) $(call cfg,route) $(LAYOUT_CFG) $(PNR_COMMON),$(THREADS))

ifeq ($(ECO_REVISION),)
$(BUILD)/routed.odb $(BUILD)/routed.def &: $(STAMPS)/eco.sha
	$(call layout,eco)
endif

$(BUILD)/routed.png: $(BUILD)/routed.def scripts/layout_image.tcl
	@IMAGE_DEF=$(BUILD)/routed.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(LOGS)/image.log 2>&1 \
	    || { tail -25 $(LOGS)/image.log; exit 1; }

# ============================================================================
# Final views and GDS
# ============================================================================
final: $(BUILD)/final.def $(BUILD)/final.v
gds: $(BUILD)/final.gds

$(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/routed.odb flow/final.tcl
	$(call layout,final)

$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	@echo "GDS merge"
	@/usr/bin/time -f "gds %e s" -a -o $(LOGS)/times.txt $(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final.def \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	    --out $@ > $(LOGS)/gds.log 2>&1 \
	    || { tail -25 $(LOGS)/gds.log; exit 1; }

# ============================================================================
# Checks
# ============================================================================
check-topmetal2: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $<

check-topmetal2-bad: tests/cases/topmetal2_bad.py
	@mkdir -p $(BUILD)
	$(PYTHON_EXE) tests/cases/topmetal2_bad.py $(BUILD)/topmetal2_bad.gds
	@if $(PYTHON_EXE) scripts/check_topmetal2.py $(BUILD)/topmetal2_bad.gds; then \
	    echo "check_topmetal2 passed the bad layout"; exit 1; \
	else echo "check_topmetal2 failed on the bad layout, as it must"; fi

# clock_check(REPORT, SETTINGS): insertion and skew in each mode and corner
CLOCK_RUN    = $(PIN) openroad -exit -no_init -threads $(THREADS) scripts/clock_latency.tcl
clock_check  = rm -f $(1); failed=0; \
    for mode in func shift; do for corner in slow typ fast; do \
        CLOCK_DEF=$(BUILD)/final.def CLOCK_REPORT=$(1) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
        CLOCK_SDC=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)) $(2) $(CLOCK_RUN) > $(LOGS)/clock_$${mode}_$${corner}.log 2>&1 || failed=1; \
        grep -q "^[A-Z]* *$$mode *$$corner " $(1) 2>/dev/null || echo "FAIL $$mode $$corner no result, see $(LOGS)/clock_$${mode}_$${corner}.log" >> $(1); \
    done; done; cat $(1); test $$failed -eq 0

# A grade with an SRAM clock lead holds each SRAM clock pin to it.
CLOCK_LEAD := $(shell sed -n 's/^set macro_clock_min_lead *\([0-9.]*\).*/\1/p' $(FLOW_CONFIG)/cts.tcl)

check-clock: $(BUILD)/final.def scripts/clock_latency.tcl
	@$(call clock_check,$(BUILD)/clock_latency.rpt,$(if $(CLOCK_LEAD),CLOCK_MIN_LEAD=$(CLOCK_LEAD)))

# A skew target of 50 ps, which the tree cannot meet, must fail the check.
check-clock-bad: $(BUILD)/final.def scripts/clock_latency.tcl
	@if ( $(call clock_check,$(BUILD)/clock_latency_bad.rpt,CLOCK_MAX_SKEW=0.05) ); then \
	    echo "clock_latency passed a 50 ps skew target"; exit 1; \
	else echo "clock_latency failed on a 50 ps skew target, as it must"; fi

# rate_check(REPORT, SETTINGS): setup slack into and out of the rate register,
# on sign-off's slow-corner parasitics of the run in SIGNOFF_OUT
RATE_SPEF   ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
rate_check   = RATE_DEF=$(BUILD)/final.def RATE_SPEF=$(RATE_SPEF) RATE_SDC=$(FUNC_SDC) RATE_REPORT=$(1) $(2) \
    $(PIN) openroad -exit -no_init -threads $(THREADS) scripts/rate_slack.tcl > $(LOGS)/rate_slack.log 2>&1; \
    status=$$?; cat $(1) 2>/dev/null || tail -5 $(LOGS)/rate_slack.log; test $$status -eq 0

# Ten worst setup paths of each clock, for the run records
worst-paths: $(BUILD)/final.def scripts/worst_paths.tcl
	@PATHS_DEF=$(BUILD)/final.def PATHS_SPEF=$(RATE_SPEF) PATHS_SDC=$(FUNC_SDC) PATHS_REPORT=$(BUILD)/worst_paths.rpt \
	    $(PIN) openroad -exit -no_init -threads $(THREADS) scripts/worst_paths.tcl > $(LOGS)/worst_paths.log 2>&1 \
	    || { tail -5 $(LOGS)/worst_paths.log; exit 1; }
	@cat $(BUILD)/worst_paths.rpt

# Placed cells by kind and by the stage and repair that added them
cell-origin: $(BUILD)/final.def scripts/cell_origin.py
	@python3 scripts/cell_origin.py $(BUILD)/synth/$(TOP).v global=$(BUILD)/global.def detail=$(BUILD)/placed.def \
	    cts=$(BUILD)/cts.def eco=$(BUILD)/routed.def final=$(BUILD)/final.def --csv $(BUILD)/cell_origin.csv

# Cells and area by unit of the block against the derivative (or the grade,
# with UNIT_LEVELS="trk trk160"), from files already built
UNIT_LEVELS ?= trk trk16
unit_area = python3 scripts/unit_area.py $(foreach level,$(UNIT_LEVELS),--$(1) build/$(level)/$(2) --label $(level)) \
    --lef $(CELL_LEF) $(MACRO_LEFS) --out build/unit-area-$(3)$(if $(filter trk160,$(UNIT_LEVELS)),-trk160).rst

unit-area: scripts/unit_area.py scripts/unit_rule.py
	@$(call unit_area,netlist,synth/$(TOP).v,synth)

unit-area-final: scripts/unit_area.py scripts/unit_rule.py
	@$(call unit_area,def,final.def,final)

# Net buffering of the layout of BUFFER_STAGE by the net it serves and the
# repair that added it; BUFFER_POWER adds sign-off's power by instance of that layout
BUFFER_STAGE ?= final
BUFFER_ORDER := global spares scan_stitch placed cts groute routed final
BUFFER_POWER ?=

buffer-origin: $(BUILD)/$(BUFFER_STAGE).def scripts/buffer_origin.py
	@stages=""; for stage in $(BUFFER_ORDER); do \
	    stages="$$stages $$stage=$(BUILD)/$$stage.def"; [ $$stage = $(BUFFER_STAGE) ] && break; \
	done; \
	logs=""; for stage in global:global detail:placed cts:cts groute:groute eco:routed; do \
	    logs="$$logs $${stage%:*}=$(LOGS)/$${stage%:*}.log"; [ $${stage#*:} = $(BUFFER_STAGE) ] && break; \
	done; \
	python3 scripts/buffer_origin.py $(BUILD)/synth/$(TOP).v $$stages --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --lib $(SLOW_LIBS) --log $$logs --split 'u_lane\[' $(if $(BUFFER_POWER),--power $(BUFFER_POWER)) \
	    --csv $(BUILD)/buffer_origin.csv

# Endpoints and mode of the paths that the hold repair cells serve
hold-origin: $(BUILD)/final.v scripts/hold_origin.py
	@python3 scripts/hold_origin.py $(BUILD)/final.v

# Hold of every chain hop and SRAM input on SCAN_HOLD_DB, by clock leaf and
# tree, with the hold cells of the final netlist on each. For the causes, give
# a tree without hold repair; a routed database takes its SPEF.
SCAN_HOLD_DB   ?= $(BUILD)/cts.odb
SCAN_HOLD_SPEF ?=
SCAN_HOLD_OUT   = $(BUILD)/scan-hold

scan-hold-report: scripts/scan_hold.tcl scripts/hold_origin.py
	@mkdir -p $(SCAN_HOLD_OUT)/func $(SCAN_HOLD_OUT)/shift $(LOGS)
	@for mode in shift func; do \
	    SCAN_HOLD_DB=$(SCAN_HOLD_DB) SCAN_HOLD_SPEF=$(SCAN_HOLD_SPEF) SCAN_HOLD_SDC=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)) \
	    SCAN_HOLD_OUT=$(SCAN_HOLD_OUT)/$$mode $(PNR) scripts/scan_hold.tcl > $(LOGS)/scan_hold_$$mode.log 2>&1 \
	        || { tail -5 $(LOGS)/scan_hold_$$mode.log; exit 1; }; \
	done
	@python3 scripts/hold_origin.py $(BUILD)/final.v --hops $(SCAN_HOLD_OUT)/shift/scan_hops.csv \
	    --srams $(SCAN_HOLD_OUT)/func/sram_inputs.csv

# Power by unit, group and register bank of a sign-off run, typical corner.
# POWER_FIELDS adds bit fields of register banks: --field LABEL BANK LOW HIGH
POWER_DIR    ?= build/signoff/trk
POWER_FIELDS ?=

power-breakdown: scripts/power_breakdown.tcl scripts/power_breakdown.py
	@mkdir -p $(BUILD)/power-breakdown $(LOGS)
	@POWER_DIR=$(POWER_DIR) POWER_OUT=$(BUILD)/power-breakdown POWER_LIB=$(firstword $(TYP_LIBS)) \
	    $(PIN) openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl > $(LOGS)/power_breakdown.log 2>&1 \
	    || { tail -5 $(LOGS)/power_breakdown.log; exit 1; }
	@python3 scripts/power_breakdown.py $(BUILD)/power-breakdown --report $(POWER_DIR)/report.json $(POWER_FIELDS) \
	    --out $(BUILD)/power-breakdown/breakdown.rst

# The grade's base keeps 1.8 ns into the register for the clamp and the block's
# 1.5 ns out of it (design specification, section 11.4); the others 1.5 ns both ways.
RATE_TARGETS := $(if $(filter trk160,$(LEVEL)),RATE_MIN_SLACK=1.8 RATE_MIN_SLACK_OUT=1.5)

check-rate: $(BUILD)/final.def scripts/rate_slack.tcl
	@$(call rate_check,$(BUILD)/rate_slack.rpt,$(RATE_TARGETS))

# A 3 ns target, which the path does not keep, must fail the check.
check-rate-bad: $(BUILD)/final.def scripts/rate_slack.tcl
	@if ( $(call rate_check,$(BUILD)/rate_slack_bad.rpt,RATE_MIN_SLACK=3.0) ); then \
	    echo "rate_slack passed a 3 ns target"; exit 1; \
	else echo "rate_slack failed on a 3 ns target, as it must"; fi

# ============================================================================
# Constraints of the 160 MHz grade
# ============================================================================
# Written from the block's function-mode file with clk_core at GRADE_PERIOD;
# the check fails when the committed file is not what the block's file gives.
GRADE_SDC    := constraints/trk160_func.sdc
GRADE_PERIOD := 6.25

grade-sdc: scripts/grade_sdc.py
	python3 scripts/grade_sdc.py constraints/trk_func.sdc $(GRADE_PERIOD) $(GRADE_SDC)

check-grade-sdc: scripts/grade_sdc.py
	python3 scripts/grade_sdc.py constraints/trk_func.sdc $(GRADE_PERIOD) $(GRADE_SDC) --check

# A grade file with the block's crossing bound left in must fail the check.
check-grade-sdc-bad: scripts/grade_sdc.py
	@mkdir -p build
	@sed 's/^set crossing_bound .*/set crossing_bound 7.142/' $(GRADE_SDC) > build/trk160_func_bad.sdc
	@if python3 scripts/grade_sdc.py constraints/trk_func.sdc $(GRADE_PERIOD) build/trk160_func_bad.sdc --check; then \
	    echo "grade_sdc passed a file with the block's crossing bound"; exit 1; \
	else echo "grade_sdc failed on a file with the block's crossing bound, as it must"; fi

# ============================================================================
# Loop pull-in model
# ============================================================================
# The model of specification 4.8 must lock every carrier phase at the reset
# gains, at the acquired frequency and 12,000 LSB above it, and must fail on
# release 1.7's law.
.PHONY: check-pull-in-model
check-pull-in-model: scripts/loop_pull_in.py
	@python3 scripts/loop_pull_in.py --check
	@if python3 scripts/loop_pull_in.py --check --law 1.7; then \
	    echo "the pull-in model passed release 1.7's law"; exit 1; \
	else echo "the pull-in model failed on release 1.7's law, as it must"; fi

# ============================================================================
# Released layouts
# ============================================================================
# A rebuilt released layout must equal the release's, header write times aside.
RELEASE_GDS    := tests/cases/release_gds.txt
RELEASE_DIGEST  = $(shell awk '$$1 == "$(notdir $(BUILD))" { print $$2 }' $(RELEASE_GDS))

check-release-gds: $(BUILD)/final.gds scripts/gds_compare.py
	@test -n "$(RELEASE_DIGEST)" || { echo "no released layout of $(notdir $(BUILD)) in $(RELEASE_GDS)"; exit 1; }
	python3 scripts/gds_compare.py $< --digest $(RELEASE_DIGEST)

# A copy with one point moved by one unit must fail the comparison.
check-release-gds-bad: $(BUILD)/final.gds scripts/gds_compare.py tests/cases/gds_moved.py
	python3 tests/cases/gds_moved.py $< $(BUILD)/final_moved.gds
	@if python3 scripts/gds_compare.py $(BUILD)/final_moved.gds $<; then \
	    echo "gds_compare passed a moved point"; exit 1; \
	else echo "gds_compare failed on a moved point, as it must"; fi

# ============================================================================
# Lane proof
# ============================================================================
# The banked lane against the release 1.1 ring lane, cycle by cycle from
# reset, in three parts that each prove their relation by induction.
LANE_PROOF      := tests/cases/lane_proof.sby
LANE_PROOF_DIR   = $(BUILD)/lane-proof
LANE_PROOF_JOBS ?= 3

# lane_run(FOLDER, TASKS): the proof's TASKS on FOLDER/trk_lane.sv, with each
# task's verdict and time
lane_run = LANE_RTL=$(1)/trk_lane.sv $(PIN) timeout 600 sby -f -j $(LANE_PROOF_JOBS) --prefix $(1)/part \
        $(LANE_PROOF) $(2) > $(1)/sby.log 2>&1; \
    status=$$?; \
    for task in $(2); do \
        log=$(1)/part_$$task/logfile.txt; \
        verdict=$$(grep -ho 'DONE ([A-Z]*, rc=[0-9]*)' $$log 2>/dev/null || echo "no verdict"); \
        seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$log 2>/dev/null); \
        echo "$@ $$task: $$verdict, $${seconds:-?} s"; \
    done

lane-proof: $(LANE_PROOF) tests/cases/lane_proof.sv tests/cases/trk_lane_ring.sv tests/cases/clock_gate_model.sv
	@mkdir -p $(LANE_PROOF_DIR)
	@cp rtl/trk_lane.sv $(LANE_PROOF_DIR)/trk_lane.sv
	@$(call lane_run,$(LANE_PROOF_DIR),ring registers datapath); \
	    passed=$$(cat $(LANE_PROOF_DIR)/part_{ring,registers,datapath}/status 2>/dev/null | grep -c '^PASS'); \
	    if [ $$status -ne 0 ] || [ $$passed -ne 3 ]; then echo "see $(LANE_PROOF_DIR)/sby.log"; exit 1; fi

# A head register loaded with the bank two steps ahead must fail the proof
# with a trace from reset.
lane-proof-bad: $(LANE_PROOF) tests/cases/lane_proof.sv tests/cases/trk_lane_ring.sv tests/cases/clock_gate_model.sv
	@mkdir -p $(LANE_PROOF_DIR)/bad
	@sed "s/head <= bank\[step + 2'd1\];/head <= bank[step + 2'd2];/" rtl/trk_lane.sv > $(LANE_PROOF_DIR)/bad/trk_lane.sv
	@grep -q "head <= bank\[step + 2'd2\];" $(LANE_PROOF_DIR)/bad/trk_lane.sv || { echo "lane-proof-bad: the head read is not in the lane"; exit 1; }
	@$(call lane_run,$(LANE_PROOF_DIR)/bad,mutant); \
	    if grep -q '^FAIL' $(LANE_PROOF_DIR)/bad/part_mutant/status 2>/dev/null; then \
	        grep -h "failed assertion" $(LANE_PROOF_DIR)/bad/part_mutant/logfile.txt | head -1; \
	        echo "the lane proof failed on the mutant lane, as it must"; \
	    else echo "the lane proof did not fail on the mutant lane"; exit 1; fi

# ============================================================================
# Sign-off
# ============================================================================
# Every check runs, and the target fails at the end if any of them failed.
SIGNOFF_OUT ?= build/signoff-full$(SIGNOFF_SUFFIX)
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?=
OWN_CHECKS  := check-clock check-rate check-topmetal2 check-floorplan-final scan-sim reset-sim reset-sim-gates

# The scan shift and the netlist's reset simulation of both revisions run on
# the delivered final netlist, whose chain hops carry the hold cells.
# Both revisions: the base in BUILD, then the ECO revision made on the base's
# routed database in ECO_BUILD, each with its own sign-off run, own checks and
# hand-off views. Every step runs, and the target fails at the end if any did.
ECO_CONFIG      := signoff/$(LEVEL)-eco.toml
ECO_SIGNOFF_OUT ?= $(SIGNOFF_OUT)-eco
REVISION_CHECKS := $(OWN_CHECKS) views check-views

# The ECO revision has no placed netlist of its own: sign-off proves its final one.
# Each base also runs the equivalence and reset checks on their bad netlists,
# and the pull-in sweeps of both revisions' RTL and of release 1.7's law.
# The released layouts of the block and the derivative are compared with their
# releases'; the derivative's and the grade's bad layouts, which CI leaves out,
# run here.
BASE_CHECKS     := equiv equiv-bad reset-sim-gates-bad $(if $(filter trk,$(LEVEL)),check-release-gds-bad,check-floorplan-bad) \
                   pull-in-sim pull-in-sim-eco pull-in-sim-bad
RELEASED_CHECKS := $(if $(filter trk trk16,$(LEVEL)),check-release-gds)

# make signoff judges every product; make signoff-level only that of LEVEL.
# Each product's make starts without the variables that the other exports.
SIGNOFF_LEVELS ?= trk trk16 trk160

signoff:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	    echo "=== $$level"; \
	    env -u RTL_FILES -u RTL_DEFINES -u BASE_BUILD $(MAKE) --no-print-directory LEVEL=$$level signoff-level \
	        || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed for:$$failed"; exit 1; fi

signoff-level: $(BUILD)/final.gds
	@failed=""; \
	echo "=== base revision"; \
	$(PIN) signoff run signoff/$(LEVEL).toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 || failed="signoff"; \
	grep -hE "^(FAIL|ERROR)|^SIGNOFF" $(LOGS)/signoff.log; \
	for check in $(REVISION_CHECKS) $(RELEASED_CHECKS) $(BASE_CHECKS); do \
	    $(MAKE) --no-print-directory SCAN_NETLIST=$(BUILD)/final.v $$check || failed="$$failed $$check"; \
	done; \
	echo "=== ECO revision"; \
	$(MAKE) --no-print-directory eco-layout || failed="$$failed eco-layout"; \
	mkdir -p $(ECO_BUILD)/logs; \
	$(PIN) signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) > $(ECO_BUILD)/logs/signoff.log 2>&1 \
	    || failed="$$failed eco:signoff"; \
	grep -hE "^(FAIL|ERROR)|^SIGNOFF" $(ECO_BUILD)/logs/signoff.log; \
	for check in $(REVISION_CHECKS) $(RELEASED_CHECKS); do \
	    $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) $$check || failed="$$failed eco:$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed: $$failed"; exit 1; fi

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION); signoff --version

FORCE:

# Picture of a stage already built: make image STAGE=floorplan
STAGE ?= placed
image:
	@test -f $(BUILD)/$(STAGE).def || { echo "$(BUILD)/$(STAGE).def is not built"; exit 1; }
	@IMAGE_DEF=$(BUILD)/$(STAGE).def IMAGE_PNG=$(BUILD)/$(STAGE).png QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	    scripts/layout_image.tcl > $(LOGS)/image.log 2>&1 || { tail -25 $(LOGS)/image.log; exit 1; }
	@echo $(BUILD)/$(STAGE).png

# ----------------------------------------------------------------------------
# eco.mk : rate clamp layout made on the routed base revision
# ----------------------------------------------------------------------------

# The ECO revision is built in its own folder from the base revision's routed
# database: make eco-layout, or any target with BUILD=$(ECO_BUILD) to work on
# that folder. Its stages there replace the base layout stages.
BASE_BUILD   ?= build/$(LEVEL)
ECO_BUILD    ?= build/$(LEVEL)-eco
ECO_REVISION := $(filter $(ECO_BUILD),$(BUILD))
CLAMP_TOP    := trk_loop_clamp
CLAMP_SDC    := constraints/trk_loop_clamp.sdc

export BASE_BUILD

.PHONY: eco-layout eco-image

# ============================================================================
# Picture of the change
# ============================================================================
eco-image: $(BUILD)/eco.png

$(BUILD)/eco.png: $(BASE_BUILD)/final.def $(ECO_BUILD)/final.def scripts/eco_image.py scripts/layout_picture.py
	@mkdir -p $(LOGS)
	@$(PYTHON_EXE) scripts/eco_image.py --base-def $(BASE_BUILD)/final.def --eco-def $(ECO_BUILD)/final.def \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --out $@ > $(LOGS)/eco_image.log 2>&1 \
	    || { tail -25 $(LOGS)/eco_image.log; exit 1; }
	@tail -1 $(LOGS)/eco_image.log

ifeq ($(ECO_REVISION),)

eco-layout: $(BASE_BUILD)/routed.odb
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) eco-layout

else

# ============================================================================
# Sources of the ECO revision
# ============================================================================
# Synthesis and the RTL checks of this folder take the patched sources.
RTL_FILES     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    $(ECO_SRC)/design.json 2>/dev/null)
CLAMP_FILES   = $(filter %/$(CLAMP_TOP).sv,$(RTL_FILES))

# Scan and reset simulations run on the ECO netlist, in this folder, and
# LOOP_CFG resets to 0x7642 with the clamp field at 7.
override SIM_BUILD := $(BUILD)/sim
SCAN_NETLIST  ?= $(BUILD)/final.v
RESET_PLUSARGS := +loop_cfg=7642

# The clamp spends the slack that the base keeps on the rate paths, so here
# they are held to sign-off's own bound of zero.
export RATE_MIN_SLACK := 0.0

eco-layout: $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/synth/$(TOP).v

$(STAMPS)/synth.sha: eco-src

# ============================================================================
# Clamp, synthesized alone
# ============================================================================
$(STAMPS)/clamp.sha: eco-src FORCE
	$(call stamp,$(CLAMP_FILES) $(CLAMP_SDC) $(SYNTH_SCRIPT) $(KIT_FILES),$(SYNTH_EFFORT) $(THREADS) $(CLAMP_FILES))

$(BUILD)/clamp/$(CLAMP_TOP).v: $(STAMPS)/clamp.sha
	@echo "synthesis of $(CLAMP_TOP)"
	@test -n "$(CLAMP_FILES)" || { echo "$(CLAMP_TOP).sv is not among the patched sources"; exit 1; }
	@TOP=$(CLAMP_TOP) RTL_FILES="$(CLAMP_FILES)" SDC_FILE=$(CLAMP_SDC) \
	    /usr/bin/time -f "clamp %e s" -a -o $(LOGS)/times.txt $(SYNTH) $(BUILD)/clamp > $(LOGS)/clamp.log 2>&1 \
	    || { tail -25 $(LOGS)/clamp.log; exit 1; }

# ============================================================================
# ECO stage on the base revision's routed database
# ============================================================================
ECO_STAGE_FILES = flow/eco_clamp.tcl flow/config/eco_clamp.tcl flow/config/eco.tcl flow/config/scan.tcl \
                  flow/config/cts.tcl flow/config/route.tcl $(LAYOUT_CFG) $(PNR_COMMON)

$(STAMPS)/eco_clamp.sha: $(BASE_BUILD)/routed.odb $(BUILD)/synth/$(TOP).v $(BUILD)/clamp/$(CLAMP_TOP).v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_STAGE_FILES),$(THREADS))

$(BUILD)/routed.odb $(BUILD)/routed.def $(BUILD)/placed.def &: $(STAMPS)/eco_clamp.sha
	$(call layout,eco_clamp)
	@grep -h "^cells_\|^nets_" $(BUILD)/eco_clamp.rpt

endif

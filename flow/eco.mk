# ----------------------------------------------------------------------------
# eco.mk : rate clamp layout made on the routed base revision
# ----------------------------------------------------------------------------

# The ECO revision is built in its own folder from the base revision's routed
# database: make eco-layout, or any target with BUILD=$(ECO_BUILD) to work on
# that folder. Its stages there replace the base layout stages.
BASE_BUILD   := build/$(LEVEL)
ECO_BUILD    ?= build/$(LEVEL)-eco
ECO_REVISION := $(filter $(ECO_BUILD),$(BUILD))
CLAMP_TOP    := trk_loop_clamp
# A product with a clamp budget of its own has constraints/LEVEL_loop_clamp.sdc
CLAMP_SDC    := $(firstword $(wildcard constraints/$(LEVEL)_loop_clamp.sdc) constraints/trk_loop_clamp.sdc)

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
                    $(ECO_SRC)/$(DESIGN) 2>/dev/null)
CLAMP_FILES   = $(filter %/$(CLAMP_TOP).sv,$(RTL_FILES))

# Scan shift and the netlist's reset simulation run on the ECO netlist, in
# this folder, and the RTL reset simulation on the patched sources. LOOP_CFG
# resets to 0x7642 with the clamp field at 7.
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
# The clamp maps to the spare types alone, so that spares can make it.
SPARE_CELLS = $(shell sed -n 's/^ *[a-z0-9]* *\(sg13g2_[a-z0-9_]*\) *$$/\1/p' flow/config/spares.tcl)

$(STAMPS)/clamp.sha: eco-src FORCE
	$(call stamp,$(CLAMP_FILES) $(CLAMP_SDC) $(SYNTH_SCRIPT) $(KIT_FILES),$(SYNTH_EFFORT) $(THREADS) $(CLAMP_FILES) $(SPARE_CELLS))

$(BUILD)/clamp/$(CLAMP_TOP).v: $(STAMPS)/clamp.sha
	@echo "synthesis of $(CLAMP_TOP)"
	@test -n "$(CLAMP_FILES)" || { echo "$(CLAMP_TOP).sv is not among the patched sources"; exit 1; }
	@test -n "$(SPARE_CELLS)" || { echo "no spare types found in flow/config/spares.tcl"; exit 1; }
	@TOP=$(CLAMP_TOP) RTL_FILES="$(CLAMP_FILES)" SDC_FILE=$(CLAMP_SDC) SYNTH_CELLS="$(SPARE_CELLS)" \
	    /usr/bin/time -f "clamp %e s" -a -o $(LOGS)/times.txt $(SYNTH) $(BUILD)/clamp > $(LOGS)/clamp.log 2>&1 \
	    || { tail -25 $(LOGS)/clamp.log; exit 1; }

# ============================================================================
# ECO stage on the base revision's routed database
# ============================================================================
# ECO_METHOD=all adds, moves and resizes cells and routes on every signal
# layer; it makes the delivered revision. ECO_METHOD=metal rewires the base
# layout's spares and routes the changed nets on the lower metals alone
# (README, open items).
ECO_METHOD     ?= all
ECO_COMMON      = flow/eco_patch.tcl flow/parasitics.tcl flow/eco_targets.tcl $(call cfg,eco_clamp) $(call cfg,eco) $(call cfg,scan) $(LAYOUT_HOOKS) \
                  $(call cfg,cts) $(call cfg,route) $(LAYOUT_CFG) $(PNR_COMMON)

ifeq ($(ECO_METHOD),metal)

# The changed nets are routed on the lower metals with every other wire held,
# spliced into the patched DEF, and the result held to it: no other net and
# no shape on the held layers may differ.
ECO_TOP_LAYER ?= Metal3
ECO_HELD_LAYERS = $(strip $(if $(filter Metal3,$(ECO_TOP_LAYER)),Metal4 Via4) Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2)
ECO_ROUTE_LOG  = $(LOGS)/eco_route.log
eco_route = @echo "ECO route of the changed nets"; \
    { python3 scripts/eco_route_def.py hold $(BUILD)/eco_patched.def --nets $(BUILD)/eco_nets.txt --lef $(TECH_LEF) \
          --lost $(BUILD)/eco_nets_lost.txt --above $(shell echo $(sort Via4 $(ECO_HELD_LAYERS)) | tr ' ' ,) \
          --out $(BUILD)/eco_scratch.def \
      && ECO_ROUTE_DEF=$(BUILD)/eco_scratch.def ECO_ROUTE_NETS=$(BUILD)/eco_nets.txt ECO_ROUTE_OUT=$(BUILD)/eco_scratch_routed.def \
         ECO_ROUTE_TOP=$(ECO_TOP_LAYER) $(PNR) flow/eco_route.tcl \
      && python3 scripts/eco_route_def.py splice $(BUILD)/eco_patched.def --routed $(BUILD)/eco_scratch_routed.def --nets $(BUILD)/eco_nets.txt --out $@.new \
      && python3 scripts/eco_route_def.py compare $(BUILD)/eco_patched.def $@.new --nets $(BUILD)/eco_nets.txt --lef $(TECH_LEF) \
         --held-layers $(shell echo $(ECO_HELD_LAYERS) | tr ' ' ,); } > $(ECO_ROUTE_LOG) 2>&1 \
    || { tail -25 $(ECO_ROUTE_LOG); rm -f $@.new; exit 1; }; \
    mv -f $@.new $@; tail -3 $(ECO_ROUTE_LOG)

$(STAMPS)/eco_metal.sha: $(BASE_BUILD)/routed.odb $(BUILD)/synth/$(TOP).v $(BUILD)/clamp/$(CLAMP_TOP).v FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/eco_metal.tcl $(call cfg,spares) $(ECO_COMMON),$(THREADS))

$(BUILD)/eco_patched.def $(BUILD)/eco_nets.txt $(BUILD)/eco_nets_lost.txt &: $(STAMPS)/eco_metal.sha
	$(call layout,eco_metal)
	@grep -h "^cells_\|^nets_" $(BUILD)/eco_metal.rpt

$(BUILD)/routed.def: $(BUILD)/eco_patched.def $(BUILD)/eco_nets.txt flow/eco_route.tcl $(call cfg,eco_route) scripts/eco_route_def.py
	$(eco_route)

$(BUILD)/routed.odb $(BUILD)/placed.def &: $(BUILD)/routed.def flow/eco_load.tcl
	$(call layout,eco_load)

else

$(STAMPS)/eco_clamp.sha: $(BASE_BUILD)/routed.odb $(BUILD)/synth/$(TOP).v $(BUILD)/clamp/$(CLAMP_TOP).v FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/eco_clamp.tcl $(ECO_COMMON),$(THREADS))

$(BUILD)/routed.odb $(BUILD)/routed.def $(BUILD)/placed.def &: $(STAMPS)/eco_clamp.sha
	$(call layout,eco_clamp)
	@grep -h "^cells_\|^nets_" $(BUILD)/eco_clamp.rpt

endif

endif

# ----------------------------------------------------------------------------
# equiv.mk : eqcheck of the placed netlist against the RTL
# ----------------------------------------------------------------------------

EQUIV_THREADS    ?= 4
EQUIV_BUDGET     ?= 300
EQUIV_NETLIST    := tools/equiv_netlist.tcl
EQUIV_JOB        := tools/equiv.yaml
EQUIV_PLACED_JOB := tools/equiv_placed.yaml

# eqcheck refuses a path through a symbolic link, so the build folder is
# resolved when a recipe runs, after the flow has made it.
EQUIV_DIR      = $(realpath $(BUILD))/equiv
comma         := ,
EQUIV_LIBERTY  = $(subst ' ','$(comma) ',$(patsubst %,'%',$(realpath $(SLOW_LIBS))))

.PHONY: equiv equiv-bad equiv-inputs

# ============================================================================
# Netlists and reference
# ============================================================================
# The proof is a chain of two jobs, each in its own folder: synth/ holds the
# RTL against the synthesized netlist, led by the synthesis stages, and
# placed/ the synthesized netlist against the placed one, register by
# register. A single job from the RTL to the placed netlist stays undecided,
# because the stages do not describe the cones that repair rebuilt.

# equiv_netlist(STAGE, FILE): the netlist of STAGE without scan_out as
# STAGE/in/FILE, and with one gate flipped as STAGE/bad/in/FILE
define equiv_netlist
@mkdir -p $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/bad/in
@EQUIV_STAGE=$(1) EQUIV_FOLDER=$(EQUIV_DIR)/$(1) EQUIV_FILE=$(2) $(PNR) $(EQUIV_NETLIST) > $(EQUIV_DIR)/$(1)_netlist.log 2>&1 \
    || { tail -25 $(EQUIV_DIR)/$(1)_netlist.log; exit 1; }
endef

equiv-inputs: $(BUILD)/placed.odb
	$(call equiv_netlist,synth,$(TOP).v)
	$(call equiv_netlist,placed,placed.v)
	@$(PIN) $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/synth/in/findings.txt -o $(EQUIV_DIR)/synth/in/ref.v \
	    $(addprefix -D ,$(RTL_DEFINES)) $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -25 $(EQUIV_DIR)/ref.log; exit 1; }
	@rm -rf $(EQUIV_DIR)/synth/in/stages $(EQUIV_DIR)/synth/bad/in/stages
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/synth/in/
	@cp -r $(addprefix $(EQUIV_DIR)/synth/in/,ref.v ref.v.boxes stages) $(EQUIV_DIR)/synth/bad/in/
	@for folder in placed placed/bad; do \
	    cp $(EQUIV_DIR)/synth/in/ref.v.boxes $(EQUIV_DIR)/$$folder/in/; \
	    cp $(EQUIV_DIR)/synth/in/$(TOP).v $(EQUIV_DIR)/$$folder/in/synth.v; \
	done

# ============================================================================
# Proof
# ============================================================================
# equiv_run(FOLDER, JOB, EXIT): run JOB in FOLDER, print the verdict and
# time, and fail unless eqcheck exits with EXIT
define equiv_run
@sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" $(2) > $(1)/job.yaml
@cd $(1) && start=$$(date +%s) \
    && { $(PIN) timeout $$(( $(EQUIV_BUDGET) + 60 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; } \
    && verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' run.log | tail -1) \
    && echo "$@ $(subst $(EQUIV_DIR)/,,$(1)): $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s" \
    && if [ $$status -ne $(3) ]; then grep -h "diagnosis\|Verdict" run.log | cut -c1-300; echo "see $(1)/run.log"; exit 1; fi
endef

equiv: equiv-inputs
	$(call equiv_run,$(EQUIV_DIR)/synth,$(EQUIV_JOB),0)
	$(call equiv_run,$(EQUIV_DIR)/placed,$(EQUIV_PLACED_JOB),0)

# Each link must find its flipped gate: eqcheck has to exit 1, not 0 or 2.
equiv-bad: equiv-inputs
	@cat $(EQUIV_DIR)/synth/bad/flipped.txt
	$(call equiv_run,$(EQUIV_DIR)/synth/bad,$(EQUIV_JOB),1)
	@cat $(EQUIV_DIR)/placed/bad/flipped.txt
	$(call equiv_run,$(EQUIV_DIR)/placed/bad,$(EQUIV_PLACED_JOB),1)

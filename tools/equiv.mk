# ----------------------------------------------------------------------------
# equiv.mk : eqcheck of the placed netlist against the RTL
# ----------------------------------------------------------------------------

EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 480
EQUIV_NETLIST := tools/equiv_netlist.tcl
EQUIV_JOB     := tools/equiv.yaml

# eqcheck refuses a path through a symbolic link, so the build link is
# resolved when a recipe runs, after the flow has made the folder.
EQUIV_DIR      = $(realpath build)/equiv
comma         := ,
EQUIV_LIBERTY  = $(subst ' ','$(comma) ',$(patsubst %,'%',$(realpath $(SLOW_LIBS))))

.PHONY: equiv equiv-bad equiv-inputs

# ============================================================================
# Netlists and reference
# ============================================================================
# The placed netlist, a copy without scan_out for the proof, and a copy with
# one gate flipped for equiv-bad.
equiv-inputs: $(BUILD)/placed.odb
	@mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/bad/in
	@EQUIV_DIR=$(EQUIV_DIR) $(PNR) $(EQUIV_NETLIST) > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -25 $(EQUIV_DIR)/netlist.log; exit 1; }
	@$(PIN) $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -25 $(EQUIV_DIR)/ref.log; exit 1; }
	@cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/bad/in/

# ============================================================================
# Proof
# ============================================================================
# equiv_run(FOLDER, EXIT): run the job in FOLDER, print the verdict and time,
# and fail unless eqcheck exits with EXIT
define equiv_run
@sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" $(EQUIV_JOB) > $(1)/job.yaml
@cd $(1) && start=$$(date +%s) \
    && { $(PIN) timeout $$(( $(EQUIV_BUDGET) + 120 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; } \
    && verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' run.log | tail -1) \
    && echo "$@ $(TOP): $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s" \
    && if [ $$status -ne $(2) ]; then grep -h "diagnosis\|Verdict" run.log | cut -c1-300; echo "see $(1)/run.log"; exit 1; fi
endef

equiv: equiv-inputs
	$(call equiv_run,$(EQUIV_DIR),0)

# The flipped gate must be found: eqcheck has to exit 1, not 0 or 2.
equiv-bad: equiv-inputs
	@cat $(EQUIV_DIR)/bad/flipped.txt
	$(call equiv_run,$(EQUIV_DIR)/bad,1)

# ----------------------------------------------------------------------------
# crossing.mk : one-domain resets against skewed crossing resets
# ----------------------------------------------------------------------------

.PHONY: crossing-sim crossing-sim-bad

# ============================================================================
# Crossing resets
# ============================================================================
# CROSSING_REV=REV takes the RTL and its file list from that revision, from
# HEAD for example, in place of the checkout's rtl/.
CROSSING_BUILD := $(SIM_BUILD)/crossing
CROSSING_REV   ?=
CROSSING_CASES := hresetn rst_core_n
CROSSING_ASYNC := tests/cases/crossing_reset_async.sv

# crossing_files(FOLDER): the file list of the bench and the design in FOLDER
crossing_files = root=.; \
    if [ -n "$(CROSSING_REV)" ]; then \
        root=$(1)/source; mkdir -p $$root; \
        git archive $(CROSSING_REV) rtl $(DESIGN) | tar -x -C $$root || exit 1; \
    fi; \
    { echo tests/crossing/crossing_tb.sv; \
      python3 -c 'import json, sys; root = sys.argv[1]; \
          design = json.load(open(root + "/$(DESIGN)")); \
          print("\n".join(["+define+" + name for name in design.get("defines") or []] \
                          + [root + "/" + name for name in design["files"]]))' $$root || exit 1; \
      printf '%s\n' -y $$root/rtl +libext+.sv $(MODEL_LIST); } > $(1)/files.f

# crossing_run(FOLDER): the simulation, its failing patterns and result lines
crossing_run = log=$(1)/crossing.log; \
    /usr/bin/time -f "crossing $(notdir $(1)) %e s" -a -o $(SIM_TIMES) \
        $(SIM_RTL) $(SIM_TOP) crossing_tb -f $(1)/files.f > $$log 2>&1; \
    status=$$?; \
    grep -h "alone, " $$log | head -40; \
    for case in $(CROSSING_CASES); do \
        grep -h "^CROSSING [A-Z]* $$case alone" $$log || echo "CROSSING FAIL $$case alone: no result, exit $$status"; \
    done; \
    grep -h "^CROSSING [A-Z]* [0-9]* of" $$log || echo "CROSSING FAIL no summary, exit $$status"; \
    for case in $(CROSSING_CASES); do \
        grep -q "^CROSSING PASS $$case alone" $$log || exit 1; \
    done; \
    grep -q "^CROSSING PASS $(words $(CROSSING_CASES)) of $(words $(CROSSING_CASES)) cases" $$log && test $$status -eq 0

crossing-sim:
	@echo "crossing reset simulation of $(if $(CROSSING_REV),the RTL of $(CROSSING_REV),the RTL)"
	@rm -rf $(CROSSING_BUILD)/rtl
	@mkdir -p $(CROSSING_BUILD)/rtl
	@$(call crossing_files,$(CROSSING_BUILD)/rtl)
	@$(call crossing_run,$(CROSSING_BUILD)/rtl)

# Both sides of each crossing reset fall together with the pin in a copy.
# Each case must fail on real falls, not on a missing result.
crossing-sim-bad: $(CROSSING_ASYNC)
	@echo "crossing reset simulation with $(CROSSING_ASYNC)"
	@rm -rf $(CROSSING_BUILD)/bad
	@mkdir -p $(CROSSING_BUILD)/bad
	@$(call crossing_files,$(CROSSING_BUILD)/bad)
	@grep -q "/rtl/trk_crossing_reset.sv$$" $(CROSSING_BUILD)/bad/files.f \
	    || { echo "the design has no rtl/trk_crossing_reset.sv to replace"; exit 1; }
	@sed -i "s#^.*/rtl/trk_crossing_reset.sv\$$#$(CROSSING_ASYNC)#" $(CROSSING_BUILD)/bad/files.f
	@if ( $(call crossing_run,$(CROSSING_BUILD)/bad) ); then \
	    echo "the crossing check passed crossing resets asserted with the pin"; exit 1; fi
	@for case in $(CROSSING_CASES); do \
	    grep -q "^CROSSING FAIL $$case alone: [1-9][0-9]* of" $(CROSSING_BUILD)/bad/crossing.log || exit 1; \
	done
	@echo "crossing check failed on crossing resets asserted with the pin, as it must"

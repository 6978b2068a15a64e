# ----------------------------------------------------------------------------
# pull_in.mk : the PLL's pull-in from every carrier phase, on the RTL
# ----------------------------------------------------------------------------

.PHONY: pull-in-sim pull-in-sim-eco pull-in-sim-bad

# ============================================================================
# Pull-in sweeps
# ============================================================================
# The bench's runs pull_in (the acquired frequency exact) and pull_in_offset
# (the signal PULL_IN_OFFSET above it) each take the carrier phase at the
# payload start over a full cycle in 200 steps of 0.005. They are too long for
# sign-off's bench, which runs pull_in_short, so they run here in eight parts
# of 25 steps each, all sixteen side by side on the CPUs of PULL_IN_CPUS. PULL_IN_DESIGN
# names the design description whose RTL and bench run.
PULL_IN_BUILD  := $(SIM_BUILD)/pull_in
PULL_IN_DESIGN ?= $(DESIGN)
PULL_IN_RUN    ?= base
PULL_IN_CPUS   ?= $(CPU_LIST)
PULL_IN_TESTS  := pull_in pull_in_offset
PULL_IN_PARTS  := 0 1 2 3 4 5 6 7
PULL_IN_BAD    := tests/cases/loop_law_1_7.patch

# pull_in_files(DESIGN, FOLDER): file list of the bench and the RTL that DESIGN
# names, with their defines and include folders, and the clock's period
pull_in_files = mkdir -p $(2) && python3 -c 'import json, sys; \
        d = json.load(open(sys.argv[1])); bench = d["bench"]; \
        lines = ["+define+" + n for n in (d.get("defines") or []) + (bench.get("defines") or [])]; \
        lines += ["+incdir+" + n for n in bench.get("inc") or []] + d["files"] + bench["files"]; \
        open(sys.argv[2] + "/files.f", "w").write("\n".join(lines) + "\n"); \
        open(sys.argv[2] + "/period", "w").write(str(d["clocks"][0]["period_ns"]) + "\n")' $(1) $(2) \
    && printf '%s\n' $(MODEL_LIST) >> $(2)/files.f

# pull_in_judge(FOLDER, TEST): 200 steps in all, each part ending BENCH PASS
pull_in_judge = awk -v test=$(2) ' \
        /^pull_in: offset -?[0-9]+, [0-9]+ bursts, [0-9]+ not locked$$/ { offset = $$3; sub(",", "", offset); bursts += $$4; lost += $$6; parts++ } \
        /NOT LOCKED|NOT SETTLED/ { if (shown++ < 10) print } \
        /^BENCH PASS$$/ { passed++ } \
        END { ok = parts == 8 && passed == 8 && bursts == 200 && lost == 0; \
              printf "PULL-IN %s %s offset %s: %d of %d bursts locked, %d of 8 parts BENCH PASS\n", \
                  ok ? "PASS" : "FAIL", test, offset, bursts - lost, bursts, passed; \
              exit ok ? 0 : 1 }' $(foreach part,$(PULL_IN_PARTS),$(1)/$(2).$(part).log)

pull-in-sim:
	@echo "pull-in sweeps of the RTL that $(PULL_IN_DESIGN) names"
	@rm -rf $(PULL_IN_BUILD)/$(LEVEL)-$(PULL_IN_RUN)
	@$(call pull_in_files,$(PULL_IN_DESIGN),$(PULL_IN_BUILD)/$(LEVEL)-$(PULL_IN_RUN))
	@folder=$(PULL_IN_BUILD)/$(LEVEL)-$(PULL_IN_RUN); \
	for test in $(PULL_IN_TESTS); do for part in $(PULL_IN_PARTS); do \
	    taskset -c $(PULL_IN_CPUS) $(SIM_ONE) --timescale 1ns/1ps --top trk_tb -f $$folder/files.f \
	        +test=$$test +pull_first=$$((part * 25)) +pull_count=25 +period_ns=$$(cat $$folder/period) \
	        > $$folder/$$test.$$part.log 2>&1 & \
	done; done; wait; \
	failed=0; \
	for test in $(PULL_IN_TESTS); do $(call pull_in_judge,$$folder,$$test) || failed=1; done; \
	test $$failed -eq 0

# the ECO revision's RTL, from its patched copy
pull-in-sim-eco: eco-src
	@$(MAKE) --no-print-directory pull-in-sim PULL_IN_DESIGN=$(ECO_SRC)/$(DESIGN) PULL_IN_RUN=eco

# Release 1.7's loop law, in the RTL and in the bench's model, on a copy of
# the sources. Both sweeps must run in full and fail on bursts that do not
# lock, at the two phases of the acquired frequency among them.
pull-in-sim-bad: $(PULL_IN_BAD)
	@echo "pull-in sweeps of release 1.7's loop law ($(PULL_IN_BAD))"
	@$(call eco_apply,$(PULL_IN_BUILD)/bad/src,$(PULL_IN_BAD))
	@if $(MAKE) --no-print-directory pull-in-sim PULL_IN_DESIGN=$(PULL_IN_BUILD)/bad/src/$(DESIGN) \
	        PULL_IN_RUN=bad > $(PULL_IN_BUILD)/bad/$(LEVEL).log 2>&1; then \
	    cat $(PULL_IN_BUILD)/bad/$(LEVEL).log; echo "the pull-in sweeps passed release 1.7's loop law"; exit 1; fi
	@grep -h "^PULL-IN\|phase 0.46[05] NOT LOCKED\|phase 0.470 NOT LOCKED" $(PULL_IN_BUILD)/bad/$(LEVEL).log
	@grep -q "^PULL-IN FAIL pull_in offset 0: 198 of 200 bursts locked" $(PULL_IN_BUILD)/bad/$(LEVEL).log \
	    && grep -q "^pull_in: offset 0 phase 0.465 NOT LOCKED" $(PULL_IN_BUILD)/bad/$(LEVEL).log \
	    && grep -q "^pull_in: offset 0 phase 0.470 NOT LOCKED" $(PULL_IN_BUILD)/bad/$(LEVEL).log \
	    && grep -q "^PULL-IN FAIL pull_in_offset offset [0-9]*: [0-9]* of 200 bursts locked" $(PULL_IN_BUILD)/bad/$(LEVEL).log \
	    || { echo "the pull-in sweeps failed, but not on unlocked bursts of full sweeps"; exit 1; }
	@echo "the pull-in sweeps failed on release 1.7's loop law, as it must"

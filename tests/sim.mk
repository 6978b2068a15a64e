# ----------------------------------------------------------------------------
# sim.mk : scan shift and reset simulations
# ----------------------------------------------------------------------------

include tools/sim.mk

SIM_BUILD   := $(BUILD)/sim
SIM_TIMES   := $(SIM_BUILD)/times.txt
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_DIR)/verilog
MODEL_FILES := $(CELL_MODELS)/sg13g2_udp.v \
               $(CELL_MODELS)/sg13g2_stdcell.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
MODEL_LIST   = $(foreach model,$(MODEL_FILES),'-v $(model)')

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad reset-sim-gates reset-sim-gates-bad

# ============================================================================
# Scan shift
# ============================================================================
# The netlist of both gate simulations is written from SCAN_DB, or named by
# SCAN_NETLIST (the final netlist, for example), and each netlist gets its own folder.
SCAN_DB      ?= $(BUILD)/placed.odb
SCAN_NETLIST ?= $(SIM_BUILD)/scan/$(notdir $(basename $(SCAN_DB))).v
SCAN_REPORT  ?= $(BUILD)/scan_stitch.rpt
SCAN_RUN     := $(SIM_BUILD)/scan/$(notdir $(basename $(SCAN_NETLIST)))
BREAK_CHAIN  ?= 3

$(SIM_BUILD)/scan/%.v: $(BUILD)/%.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_OUT=$@ $(NETLIST_RUN) tests/scan/write_netlist.tcl > $(@D)/$*_netlist.log 2>&1 \
	    || { tail -25 $(@D)/$*_netlist.log; exit 1; }

# trace(NETLIST, FOLDER): chain table of a netlist, with its result line
trace = mkdir -p $(2); \
    SCAN_NETLIST=$(1) SCAN_OUT=$(2) SCAN_REPORT=$(SCAN_REPORT) $(NETLIST_RUN) tests/scan/trace_chains.tcl > $(2)/trace.log 2>&1; \
    status=$$?; grep -h "^FAULT" $(2)/trace.log | head -10; \
    grep -h "^TRACE" $(2)/trace.log || echo "TRACE FAIL no result, exit $$status"; \
    test $$status -eq 0

# flush(NETLIST, LOG): shift simulation of a netlist against the chain table
flush = printf '%s\n' +incdir+$(SCAN_RUN) tests/scan/scan_tb.sv $(1) $(MODEL_LIST) > $(2).f; \
    /usr/bin/time -f "$(notdir $(2)) %e s" -a -o $(SIM_TIMES) $(SIM_GATES) $(SIM_TOP) scan_tb -f $(2).f > $(2) 2>&1; \
    status=$$?; grep -h "^chain" $(2) | head -10; \
    grep -h "^SCAN" $(2) || echo "SCAN FAIL no result, exit $$status"; \
    grep -q "^SCAN PASS" $(2) && test $$status -eq 0

$(SCAN_RUN)/chains.svh: $(SCAN_NETLIST) tests/scan/trace_chains.tcl $(call cfg,scan)
	@mkdir -p $(SIM_BUILD)
	@( $(call trace,$<,$(@D)) ) || { rm -f $@; exit 1; }

scan-sim: $(SCAN_RUN)/chains.svh
	@echo "scan shift simulation of $(SCAN_NETLIST)"
	@$(call flush,$(SCAN_NETLIST),$(SCAN_RUN)/flush.log)

# One link of chain BREAK_CHAIN skips a flop in a copy of the netlist. The
# flush, held to the intact chain table, and the trace must both fail on it.
scan-sim-bad: $(SCAN_RUN)/chains.svh tests/cases/scan_break.tcl
	@SCAN_NETLIST=$(SCAN_NETLIST) SCAN_BROKEN=$(SCAN_RUN)/broken.v SCAN_ORDER=$(SCAN_RUN)/chain_order.txt \
	    BREAK_CHAIN=$(BREAK_CHAIN) $(NETLIST_RUN) tests/cases/scan_break.tcl > $(SCAN_RUN)/break.log 2>&1 \
	    || { tail -25 $(SCAN_RUN)/break.log; exit 1; }
	@grep -h "^chain" $(SCAN_RUN)/break.log
	@if ( $(call flush,$(SCAN_RUN)/broken.v,$(SCAN_RUN)/broken_flush.log) ); then \
	    echo "the flush passed the broken chain"; exit 1; fi
	@grep -q "^SCAN FAIL [0-9]" $(SCAN_RUN)/broken_flush.log
	@if ( $(call trace,$(SCAN_RUN)/broken.v,$(SCAN_RUN)/broken) ); then \
	    echo "the trace passed the broken chain"; exit 1; fi
	@grep -q "^TRACE FAIL [0-9]" $(SCAN_RUN)/broken/trace.log
	@echo "flush and trace failed on the broken chain, as they must"

# ============================================================================
# Reset
# ============================================================================
# Each order starts from unknown registers: both resets together, or the core
# reset first, or hresetn first. Each reset then comes alone during a read.
RESET_BUILD   := $(SIM_BUILD)/reset
RESET_ORDERS  := together core_first hclk_first
RESET_SOURCES  = $(addprefix +define+,$(RTL_DEFINES)) $(RTL_FILES) -y rtl +libext+.sv

# resets(LABEL, SIMULATOR, SOURCES): every order, one line each and a summary
resets = mkdir -p $(RESET_BUILD)/$(1); \
    printf '%s\n' tests/reset/reset_tb.sv $(3) $(MODEL_LIST) > $(RESET_BUILD)/$(1)/files.f; \
    failed=0; \
    for order in $(RESET_ORDERS); do \
        log=$(RESET_BUILD)/$(1)/$$order.log; \
        /usr/bin/time -f "reset $(1) $$order %e s" -a -o $(SIM_TIMES) \
            $(2) $(SIM_TOP) reset_tb -f $(RESET_BUILD)/$(1)/files.f +order=$$order $(RESET_PLUSARGS) > $$log 2>&1; \
        status=$$?; \
        grep -h "^RESET" $$log || echo "RESET FAIL order $$order no result, exit $$status"; \
        grep -q "^RESET PASS" $$log && test $$status -eq 0 || { failed=$$((failed + 1)); grep -h -m 2 " ns: " $$log; }; \
    done; \
    if [ $$failed -ne 0 ]; then echo "RESET FAIL $(1): $$failed of $(words $(RESET_ORDERS)) orders failed"; exit 1; fi; \
    awk '/^RESET PASS/ { cycles += $$5; reads += $$(NF - 2) } \
        END { printf "RESET PASS $(1): $(words $(RESET_ORDERS)) orders, %d hclk cycles and %d reads checked\n", cycles, reads }' \
        $(foreach order,$(RESET_ORDERS),$(RESET_BUILD)/$(1)/$(order).log)

reset-sim:
	@echo "reset simulation of the RTL"
	@$(call resets,rtl,$(SIM_RTL),$(RESET_SOURCES))

# The netlist, with the scan ports held at 0
reset-sim-gates: $(SCAN_NETLIST)
	@echo "reset simulation of $(SCAN_NETLIST)"
	@$(call resets,$(notdir $(basename $(SCAN_NETLIST))),$(SIM_GATES),$(SCAN_NETLIST))

# The AHB request toggle gets a tie-high on its reset pin in a copy of the
# netlist. A toggle without reset never leaves X, so hreadyout and hresp go
# unknown at the first core register read.
RESET_FLOP ?= u_ahb.xreq_toggle$$*
RESET_TIED := $(RESET_BUILD)/tied

reset-sim-gates-bad: $(SCAN_NETLIST) tests/cases/reset_tied.tcl
	@mkdir -p $(RESET_TIED)
	@RESET_NETLIST=$(SCAN_NETLIST) RESET_TIED=$(RESET_TIED)/tied.v RESET_FLOP='$(RESET_FLOP)' \
	    $(NETLIST_RUN) tests/cases/reset_tied.tcl > $(RESET_TIED)/tie.log 2>&1 \
	    || { tail -25 $(RESET_TIED)/tie.log; exit 1; }
	@grep -h "^flop" $(RESET_TIED)/tie.log
	@if ( $(call resets,tied,$(SIM_GATES),$(RESET_TIED)/tied.v) ); then \
	    echo "the reset check passed a flop with its reset tied high"; exit 1; fi
	@grep -qE "^RESET FAIL (order [a-z_]*|watchdog at .*), [1-9][0-9]* of [0-9]+ hclk cycles with an unknown output" \
	    $(RESET_TIED)/*.log || { echo "the reset check failed on the tied flop, but not on an unknown output"; exit 1; }
	@echo "reset check failed on the tied flop, as it must"

# The core register file loses the reset of LOOP_CFG's kd field in a copy.
reset-sim-bad: tests/cases/reset_unreset.patch
	@mkdir -p $(RESET_BUILD)/bad
	@patch -s -p1 -o - rtl/trk_regs.sv < $< > $(RESET_BUILD)/bad/trk_regs.sv
	@if ( $(call resets,unreset,$(SIM_RTL),$(subst rtl/trk_regs.sv,$(RESET_BUILD)/bad/trk_regs.sv,$(RESET_SOURCES))) ); then \
	    echo "the reset check passed an unreset flop"; exit 1; fi
	@echo "reset check failed on the unreset flop, as it must"

include tests/crossing/crossing.mk
include tests/pull_in/pull_in.mk

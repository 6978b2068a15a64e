# ----------------------------------------------------------------------------
# views.mk : hand-off views of one routed revision
# ----------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_INPUTS  := $(BUILD)/routed.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_FILES   := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).lef $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)

.PHONY: views check-views check-views-bad

# sessions(STEP, VARIABLE, VALUES, SETTINGS): one layout session of
# flow/views.tcl for each value, side by side
define sessions
@echo "views $(1): $(3)"
@mkdir -p $(VIEWS) $(LOGS)
@pids=""; for value in $(3); do \
    VIEW_STEP=$(1) $(2)=$$value $(4) /usr/bin/time -f "views_$(1)_$$value %e s" -a -o $(LOGS)/times.txt \
        $(PNR) flow/views.tcl > $(LOGS)/views_$(1)_$$value.log 2>&1 & pids="$$pids $$!"; \
done; \
failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
if [ $$failed -ne 0 ]; then for value in $(3); do tail -5 $(LOGS)/views_$(1)_$$value.log; done; exit 1; fi
endef

# ============================================================================
# Views
# ============================================================================
views: $(VIEW_FILES)

# The revision's files are hashed rather than named as prerequisites, since
# their own rules would otherwise rebuild the layout flow in that folder.
$(STAMPS)/views.sha: FORCE
	@for file in $(VIEW_INPUTS); do test -f $$file || { echo "$$file not found, run make gds first"; exit 1; }; done
	$(call stamp,$(VIEW_INPUTS) flow/views.tcl $(KIT_FILES) $(FUNC_SDC) $(SHIFT_SDC),)

$(VIEWS)/$(TOP).gds: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $@

$(VIEWS)/$(TOP).v: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

$(VIEWS)/$(TOP).lef $(VIEW_SPEFS) &: $(STAMPS)/views.sha
	@echo "views abstract"
	@mkdir -p $(VIEWS)
	@VIEW_STEP=abstract /usr/bin/time -f "views_abstract %e s" -a -o $(LOGS)/times.txt \
	    $(PNR) flow/views.tcl > $(LOGS)/views_abstract.log 2>&1 \
	    || { tail -25 $(LOGS)/views_abstract.log; exit 1; }

$(VIEW_SDCS) $(BUILD)/views_model.sdc &: $(STAMPS)/views.sha $(VIEW_SPEFS)
	$(call sessions,constraints,VIEW_MODE,$(VIEW_MODES),VIEW_SDC=$$([ $$value = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)))

$(VIEW_LIBS) &: $(STAMPS)/views.sha $(VIEW_SPEFS) $(BUILD)/views_model.sdc
	$(call sessions,model,VIEW_CORNER,$(VIEW_CORNERS))

# ============================================================================
# Check
# ============================================================================
CHECK_VIEWS = python3 scripts/check_views.py --def $(BUILD)/final.def --top $(TOP) \
    --timer "$(PIN) openroad -exit -no_init -threads $(THREADS)" --logs $(LOGS)

check-views: $(VIEW_FILES) scripts/check_views.py scripts/check_views.tcl
	@$(CHECK_VIEWS) --views $(VIEWS)

# One LEF pin renamed and one Liberty arc scaled by 1.5 must fail the check.
check-views-bad: $(VIEW_FILES) scripts/check_views.py scripts/check_views.tcl tests/cases/views_bad.py
	python3 tests/cases/views_bad.py $(VIEWS) $(BUILD)/views_bad
	@if $(CHECK_VIEWS) --views $(BUILD)/views_bad; then \
	    echo "check_views passed the broken views"; exit 1; \
	else echo "check_views failed on the broken views, as it must"; fi

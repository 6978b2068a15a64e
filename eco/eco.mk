# ----------------------------------------------------------------------------
# eco.mk : sources of the ECO revision, patched in a copy
# ----------------------------------------------------------------------------
# The base RTL, bench and design descriptions stay as committed, so that the
# base rebuilds unchanged. The copy in build/eco/src is made again whenever the
# base files, the patch or this file change. The products' ECO revisions take
# their sources from it: design.json for trk-eco, designs/trk16.json for trk16-eco
# and designs/trk160.json for trk160-eco.

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/clamp.patch
ECO_BASE    := design.json $(or $(shell git ls-files designs rtl tb 2>/dev/null),$(shell find designs rtl tb -type f))

.PHONY: eco-src eco-src-bad

# eco_apply(DIR, PATCH): copy the base to DIR, patch it with no fuzz, and point
# the copy's design descriptions at the patched files from the project's root
eco_apply = rm -rf $(1) && mkdir -p $(1) && cp --parents $(ECO_BASE) $(1)/ \
    && { patch -p1 --batch --forward --fuzz=0 --silent --no-backup-if-mismatch --reject-file=- -d $(1) < $(2) \
         || { echo "ERROR: $(2) does not apply to the base sources"; rm -rf $(1); exit 1; }; } \
    && for description in $(1)/design.json $(1)/designs/*.json; do \
           sed -E -i 's\#"(rtl|tb)(/|")\#"$(1)/\1\2\#g' $$description; \
           python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
               missing = [f for f in d["files"] + d["bench"]["files"] if not os.path.isfile(f)]; \
               sys.exit("ERROR: " + sys.argv[1] + " names missing files: " + " ".join(missing) if missing else 0)' $$description \
           || { rm -rf $(1); exit 1; }; \
       done

eco-src: $(ECO_SRC)/design.json

$(ECO_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) $(ECO_PATCH) eco/eco.mk > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of eco-src changed"; fi

$(ECO_SRC)/design.json: $(ECO_DIR)/inputs.sha
	@$(call eco_apply,$(ECO_SRC),$(ECO_PATCH))
	@echo "$(ECO_SRC): base sources with $(ECO_PATCH) applied"

# A patch whose context no longer matches the base must stop the copy.
eco-src-bad: $(ECO_PATCH)
	@mkdir -p $(ECO_DIR)
	@sed 's#^     "rtl/trk_loop_cordic.sv",#     "rtl/trk_loop_moved.sv",#' $(ECO_PATCH) > $(ECO_DIR)/clamp_bad.patch
	@if cmp -s $(ECO_PATCH) $(ECO_DIR)/clamp_bad.patch; then echo "eco-src-bad: no context line was changed"; exit 1; fi
	@if ( $(call eco_apply,$(ECO_DIR)/bad,$(ECO_DIR)/clamp_bad.patch) ); then \
	    echo "eco-src applied a patch that does not match the base"; exit 1; \
	else echo "eco-src failed on a patch that does not match the base, as it must"; fi

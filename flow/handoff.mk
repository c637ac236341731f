# ============================================================================
# handoff.mk
# Tile views and the hand-off folders of both levels
# ============================================================================

VIEW_CORNERS   := SS TT FF
TOP_OWN_VIEWS  := $(TOP_DIR)/views
HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_LEVELS := smi_port gipping_smi
HANDOFF_MODES  := func shift
HANDOFF_RELEASE ?= 1.0

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# Each corner's view is written in a run of its own, from the routed
# tile with the partitions' views of the same corner.
.PHONY: views-gipping_smi
views: views-gipping_smi
views-gipping_smi: $(foreach c,$(VIEW_CORNERS),$(TOP_OWN_VIEWS)/final_$(c).done)

$(TOP_DIR)/views_final.inputs: FORCE
	@$(call stamp,$(TOP_DIR)/final.odb $(foreach c,$(VIEW_CORNERS),$(TOP_DIR)/final_$(c).spef) \
	    $(TOP_VIEWS)/smi_port.lef $(foreach c,$(VIEW_CORNERS),$(TOP_VIEWS)/smi_port_$(c).lib) \
	    $(TOP_SCRIPTS) $(TOP_SDC) flow/top_views.tcl flow/gipping_smi/views.sdc)

$(TOP_DIR)/views_final.inputs: $(TOP_DIR)/final.odb

$(TOP_OWN_VIEWS)/final_%.done: FLOW_THREADS = $(TOP_THREADS)
$(TOP_OWN_VIEWS)/final_%.done: $(TOP_DIR)/views_final.inputs
	@mkdir -p $(@D)
	LEVEL_DIR=$(TOP_DIR) PORT_VIEWS=$(TOP_VIEWS) VIEW_CORNER=$* VIEW_DIR=$(@D) \
	    $(call run_layout,flow/top_views.tcl,$(TOP_DIR)/views_final_$*.log) || \
	    { tail -n 20 $(TOP_DIR)/views_final_$*.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
# Each mode is flattened and read by the layout tool together with the
# routed layout and one corner's parasitics. There the sign-off procedure
# at_mean_arrival picks each clock's reference pin, and the layout tool writes
# the constraints back as plain SDC, which the flattening then checks.
HANDOFF_SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/flatten_sdc.py flow/common/platform.tcl \
                       flow/common/checks.tcl tools/layout_hooks.tcl $(SIGNOFF_SDC_DIR)/sdc.tcl

smi_port_SDC_INPUTS    := $(PORT_DIR)/final.odb $(foreach c,$(VIEW_CORNERS),$(PORT_DIR)/final_$(c).spef) \
                          $(PORT_SDC) constraints/smi_port.shift.sdc flow/smi_port/settings.tcl
gipping_smi_SDC_INPUTS := $(TOP_DIR)/final.odb $(foreach c,$(VIEW_CORNERS),$(TOP_DIR)/final_$(c).spef) \
                          $(TOP_SDC) constraints/gipping_smi.shift.sdc flow/gipping_smi/settings.tcl \
                          $(TOP_VIEWS)/smi_port.lef $(foreach c,$(VIEW_CORNERS),$(TOP_VIEWS)/smi_port_$(c).lib)

.PHONY: $(addprefix handoff-sdc-,$(HANDOFF_LEVELS))
$(addprefix handoff-sdc-,$(HANDOFF_LEVELS)): handoff-sdc-%: $(BUILD)/%/handoff_sdc/done

$(BUILD)/%/handoff_sdc.inputs: $(BUILD)/%/final.odb FORCE
	@$(call stamp,$($*_SDC_INPUTS) $(HANDOFF_SDC_SCRIPTS))

# The tile is read with the partition's final views.
$(TOP_DIR)/handoff_sdc.inputs: views-smi_port

$(BUILD)/%/handoff_sdc/done: $(BUILD)/%/handoff_sdc.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	@for mode in $(HANDOFF_MODES); do \
	    python3 scripts/flatten_sdc.py constraints/$*.$$mode.sdc $(@D)/$*.$$mode.flat.sdc || exit 1; \
	    for corner in $(VIEW_CORNERS); do \
	        LEVEL_DIR=$(BUILD)/$* PORT_VIEWS=$(TOP_VIEWS) HANDOFF_LEVEL=$* HANDOFF_CORNER=$$corner \
	        HANDOFF_FLAT_SDC=$(@D)/$*.$$mode.flat.sdc HANDOFF_SDC=$(@D)/$*.$$mode.$$corner.written.sdc \
	            $(call run_layout,scripts/handoff_sdc.tcl,$(@D)/$$mode.$$corner.log) || \
	            { tail -n 20 $(@D)/$$mode.$$corner.log; exit 1; }; \
	        grep '^info' $(@D)/$$mode.$$corner.log | sed "s/^info  /info  $* $$mode $$corner: /"; \
	        python3 scripts/flatten_sdc.py --written $(@D)/$*.$$mode.$$corner.written.sdc \
	            --title "$* in $$mode mode at the $$corner corner, from the routed layout and its $$corner parasitics" \
	            $(@D)/$*.$$mode.flat.sdc $(@D)/$*.$$mode.$$corner.sdc || exit 1; \
	    done; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------
smi_port_VIEW_DIR    := $(PORT_VIEWS)
gipping_smi_VIEW_DIR := $(TOP_OWN_VIEWS)
gipping_smi_DOCS     := doc/skew_schedule.rst gipping_smi_skew_schedule.rst \
                        doc/hold_buffers.rst gipping_smi_hold_buffers.rst \
                        doc/integration.rst gipping_smi_integration.rst

# Files copied as they are, in pairs of source and name
# $(call handoff_pairs,LEVEL)
handoff_pairs = $(BUILD)/$(1)/final.gds $(1).gds  $(BUILD)/$(1)/final.v $(1).v  $($(1)_VIEW_DIR)/$(1).lef $(1).lef \
    $(foreach c,$(VIEW_CORNERS),$($(1)_VIEW_DIR)/$(1)_$(c).lib $(1)_$(c).lib  $(BUILD)/$(1)/final_$(c).spef $(1)_$(c).spef) \
    $(foreach m,$(HANDOFF_MODES),$(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/handoff_sdc/$(1).$(m).$(c).sdc $(1).$(m).$(c).sdc))

# An earlier release's hand-off carries the documents of its own commit,
# HANDOFF_DOCS_COMMIT; the current release's are the working tree's.
HANDOFF_DOCS_COMMIT ?=

# handoff-release gathers the layouts of $(BUILD); make handoff gives
# release 1.1's (flow/eco.mk).
.PHONY: handoff-release $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff-release: $(addprefix handoff-,$(HANDOFF_LEVELS))

# The hand-off takes the views and constraints only when each was written
# after its inputs were last stamped and no input has changed since, so that
# they match the GDS and netlist beside them. The folder is filled under
# another name and renamed at the end, so a run that fails leaves the last
# complete folder in place.
handoff-smi_port: views-smi_port handoff-sdc-smi_port
handoff-gipping_smi: views-gipping_smi handoff-sdc-gipping_smi

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@missing=0; set -- $(call handoff_pairs,$*); \
	while [ $$# -gt 0 ]; do \
	    [ -f $$1 ] || { echo "handoff-$*: $$1 is missing"; missing=1; }; shift 2; \
	done; \
	for file in $(BUILD)/$*/views_final.inputs $(foreach c,$(VIEW_CORNERS),$($*_VIEW_DIR)/final_$(c).done) \
	        $(BUILD)/$*/handoff_sdc.inputs $(BUILD)/$*/handoff_sdc/done; do \
	    [ -f $$file ] || { echo "handoff-$*: $$file is missing, so the views or constraints of the routed $* were never written"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@for corner in $(VIEW_CORNERS); do \
	    [ ! $(BUILD)/$*/views_final.inputs -nt $($*_VIEW_DIR)/final_$$corner.done ] || \
	        { echo "handoff-$*: the $$corner views are older than $(BUILD)/$*/views_final.inputs; run make views-$*"; exit 1; }; \
	done
	@[ ! $(BUILD)/$*/handoff_sdc.inputs -nt $(BUILD)/$*/handoff_sdc/done ] || \
	    { echo "handoff-$*: the constraints are older than $(BUILD)/$*/handoff_sdc.inputs; run make handoff-sdc-$*"; exit 1; }
	@md5sum --check --quiet $(BUILD)/$*/views_final.inputs || \
	    { echo "handoff-$*: inputs of the views changed since they were written; run make views-$*"; exit 1; }
	@md5sum --check --quiet $(BUILD)/$*/handoff_sdc.inputs || \
	    { echo "handoff-$*: inputs of the constraints changed since they were written; run make handoff-sdc-$*"; exit 1; }

	@rm -rf $(HANDOFF_DIR)/$*.new && mkdir -p $(HANDOFF_DIR)/$*.new
	@set -- $(call handoff_pairs,$*); \
	while [ $$# -gt 0 ]; do cp $$1 $(HANDOFF_DIR)/$*.new/$$2 || exit 1; shift 2; done
	@set -- $($*_DOCS); \
	while [ $$# -gt 0 ]; do \
	    if [ -n "$(HANDOFF_DOCS_COMMIT)" ]; then \
	        git show $(HANDOFF_DOCS_COMMIT):$$1 > $(HANDOFF_DIR)/$*.new/$$2 || \
	            { echo "handoff-$*: $$1 is not in commit $(HANDOFF_DOCS_COMMIT)"; exit 1; }; \
	    else cp $$1 $(HANDOFF_DIR)/$*.new/$$2 || exit 1; fi; \
	    shift 2; \
	done
	@printf '%s\n' \
	    "Hand-off views of $*, written by make handoff-$* from the routed layout." \
	    "The constraints are plain SDC, one file for each mode (func, shift) and corner (SS, TT, FF)." \
	    "Most port budgets count from a register clock pin near the mean clock arrival of its clock" \
	    "at that corner, so the file of the corner being timed must be read. Each file's header names these pins." \
	    > $(HANDOFF_DIR)/$*.new/README.txt

	@commit=$$(git rev-parse HEAD) && \
	if [ -n "$$(git --no-optional-locks status --porcelain)" ]; then commit=$$commit-dirty; fi && \
	cd $(HANDOFF_DIR)/$*.new && files=$$(ls) && \
	{ echo "release $(HANDOFF_RELEASE)"; echo "commit $$commit"; \
	  [ -z "$(HANDOFF_DOCS_COMMIT)" ] || echo "documents of commit $(HANDOFF_DOCS_COMMIT)"; md5sum $$files; } > MANIFEST.txt

	@rm -rf $(HANDOFF_DIR)/$* && mv $(HANDOFF_DIR)/$*.new $(HANDOFF_DIR)/$*
	@echo "handoff-$*: $(HANDOFF_DIR)/$* holds $$(ls $(HANDOFF_DIR)/$* | wc -l) files"

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each level and corner is read back by a fresh run of the layout tool, from
# the hand-off folders and the kit alone, as the chip team reads them.
READBACK_OUT     ?= $(BUILD)/handoff_readback
READBACK_LEVELS  ?= $(HANDOFF_LEVELS)
READBACK_CORNERS ?= $(VIEW_CORNERS)
READBACK_THREADS ?= 4

.PHONY: handoff-readback
handoff-readback: FLOW_THREADS = $(READBACK_THREADS)
handoff-readback:
	@mkdir -p $(READBACK_OUT)
	@failed=0; for level in $(READBACK_LEVELS); do for corner in $(READBACK_CORNERS); do \
	    log=$(READBACK_OUT)/$${level}_$$corner.log; \
	    HANDOFF_DIR=$(HANDOFF_DIR) READBACK_LEVEL=$$level READBACK_CORNER=$$corner \
	        $(LAYOUT) scripts/handoff_readback.tcl > $$log 2>&1; \
	    grep -E '^(PASS|FAIL|info)' $$log; \
	    grep -qE '^handoff_readback: (all passed|[0-9]+ FAILED)$$' $$log || \
	        echo "FAIL  $$level $$corner: the run ended before its verdict ($$log)"; \
	    for mode in $(HANDOFF_MODES); do \
	        grep -qx "PASS  $$level $$corner $$mode" $$log || failed=$$((failed + 1)); \
	    done; \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "handoff_readback: all passed"; \
	else echo "handoff_readback: $$failed FAILED"; exit 1; fi

# ----------------------------------------------------------------------------
# Flattening cases
# ----------------------------------------------------------------------------
# The flattening must refuse every bad line of a case, name each, and write
# no SDC: source lines of a mode file, and lines of a written file that are
# not plain SDC.
# $(call flatten_case,CASE FOLDER,ARGUMENTS)
define flatten_case
	@scratch=$$(mktemp -d); \
	python3 scripts/flatten_sdc.py $(2) $$scratch/out.sdc > $$scratch/case.log 2>&1; \
	status=$$?; cat $$scratch/case.log; \
	result=0; \
	[ $$status -eq 1 ] || { echo "case $(notdir $(1)): exit $$status, not 1"; result=1; }; \
	[ ! -e $$scratch/out.sdc ] || { echo "case $(notdir $(1)): an SDC was written"; result=1; }; \
	while read -r pattern; do \
	    grep -qE -e "$$pattern" $$scratch/case.log || { echo "case $(notdir $(1)): no line matches '$$pattern'"; result=1; }; \
	done < $(1)/expected.txt; \
	rm -rf $$scratch; \
	[ $$result -eq 0 ] && echo "case $(notdir $(1)): failed as expected"
endef

FLATTEN_CASE := tests/cases/flatten_sdc
WRITTEN_CASE := tests/cases/flatten_sdc_written

.PHONY: test-flatten-sdc
test-flatten-sdc:
	$(call flatten_case,$(FLATTEN_CASE),$(FLATTEN_CASE)/bad.sdc)
	$(call flatten_case,$(WRITTEN_CASE),--written $(WRITTEN_CASE)/written.sdc --title case $(WRITTEN_CASE)/flat.sdc)

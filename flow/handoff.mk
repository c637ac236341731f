# ============================================================================
# handoff.mk
# Tile views and the hand-off folders of both levels
# ============================================================================

VIEW_CORNERS  := SS TT FF
TOP_OWN_VIEWS := $(TOP_DIR)/views
HANDOFF_DIR   := $(BUILD)/handoff

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# Each corner's view is written in a session of its own, from the routed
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
# Hand-off folders
# ----------------------------------------------------------------------------
HANDOFF_LEVELS       := smi_port gipping_smi
smi_port_VIEW_DIR    := $(PORT_VIEWS)
gipping_smi_VIEW_DIR := $(TOP_OWN_VIEWS)

# Files copied as they are, in pairs of source and name
# $(call handoff_pairs,LEVEL)
handoff_pairs = $(BUILD)/$(1)/final.gds $(1).gds  $(BUILD)/$(1)/final.v $(1).v  $($(1)_VIEW_DIR)/$(1).lef $(1).lef \
    $(foreach c,$(VIEW_CORNERS),$($(1)_VIEW_DIR)/$(1)_$(c).lib $(1)_$(c).lib  $(BUILD)/$(1)/final_$(c).spef $(1)_$(c).spef)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# The hand-off takes the views only when every corner's
# run finished after their inputs were last stamped and no input has changed
# since, so that the LEF and Liberty match the GDS and netlist beside them.
# The folder is filled under another name and renamed at the end, so a run
# that fails leaves the last complete folder in place.
handoff-smi_port: views-smi_port
handoff-gipping_smi: views-gipping_smi

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@missing=0; set -- $(call handoff_pairs,$*); \
	while [ $$# -gt 0 ]; do \
	    [ -f $$1 ] || { echo "handoff-$*: $$1 is missing"; missing=1; }; shift 2; \
	done; \
	for file in $(BUILD)/$*/views_final.inputs $(foreach c,$(VIEW_CORNERS),$($*_VIEW_DIR)/final_$(c).done); do \
	    [ -f $$file ] || { echo "handoff-$*: $$file is missing, so there are no views of the routed $*"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@for corner in $(VIEW_CORNERS); do \
	    [ ! $(BUILD)/$*/views_final.inputs -nt $($*_VIEW_DIR)/final_$$corner.done ] || \
	        { echo "handoff-$*: the $$corner views are older than $(BUILD)/$*/views_final.inputs; run make views-$*"; exit 1; }; \
	done
	@md5sum --check --quiet $(BUILD)/$*/views_final.inputs || \
	    { echo "handoff-$*: inputs of the views changed since they were written; run make views-$*"; exit 1; }

	@rm -rf $(HANDOFF_DIR)/$*.new && mkdir -p $(HANDOFF_DIR)/$*.new
	@set -- $(call handoff_pairs,$*); \
	while [ $$# -gt 0 ]; do cp $$1 $(HANDOFF_DIR)/$*.new/$$2 || exit 1; shift 2; done
	@for mode in func shift; do \
	    python3 scripts/flatten_sdc.py constraints/$*.$$mode.sdc $(HANDOFF_DIR)/$*.new/$*.$$mode.sdc || exit 1; \
	done
	@printf '%s\n' \
	    "Hand-off views of $*, written by make handoff-$* from the routed layout." \
	    "The SDC files keep their line 'source /opt/signoff/sdc.tcl'. That file is the sign-off command's helper" \
	    "(at_mean_arrival) and belongs to that command, so it is not inlined: the reading flow must provide it there." \
	    > $(HANDOFF_DIR)/$*.new/README.txt

	@commit=$$(git rev-parse HEAD) && \
	if [ -n "$$(git --no-optional-locks status --porcelain)" ]; then commit=$$commit-dirty; fi && \
	cd $(HANDOFF_DIR)/$*.new && files=$$(ls) && \
	{ echo "commit $$commit"; md5sum $$files; } > MANIFEST.txt

	@rm -rf $(HANDOFF_DIR)/$* && mv $(HANDOFF_DIR)/$*.new $(HANDOFF_DIR)/$*
	@echo "handoff-$*: $(HANDOFF_DIR)/$* holds $$(ls $(HANDOFF_DIR)/$* | wc -l) files"

# ----------------------------------------------------------------------------
# Flattening case
# ----------------------------------------------------------------------------
# The flattening must refuse every bad source line of the case, name each,
# and write no SDC.
FLATTEN_CASE := tests/cases/flatten_sdc

.PHONY: test-flatten-sdc
test-flatten-sdc:
	@scratch=$$(mktemp -d); \
	python3 scripts/flatten_sdc.py $(FLATTEN_CASE)/bad.sdc $$scratch/bad.sdc > $$scratch/case.log 2>&1; \
	status=$$?; cat $$scratch/case.log; \
	result=0; \
	[ $$status -eq 1 ] || { echo "case flatten_sdc: exit $$status, not 1"; result=1; }; \
	[ ! -e $$scratch/bad.sdc ] || { echo "case flatten_sdc: an SDC was written"; result=1; }; \
	while read -r pattern; do \
	    grep -qE -e "$$pattern" $$scratch/case.log || { echo "case flatten_sdc: no line matches '$$pattern'"; result=1; }; \
	done < $(FLATTEN_CASE)/expected.txt; \
	rm -rf $$scratch; \
	[ $$result -eq 0 ] && echo "case flatten_sdc: failed as expected"

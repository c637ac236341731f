# ============================================================================
# r12.mk
# Release 1.2 layout of the tile top level
# ============================================================================

# Release 1.2 lays the top out again on the frozen RTL, with release 1.1's
# partition. The released floorplan database is taken as it stands. Global
# placement, placement repair and the chains along the tree have scripts of
# their own under flow/gipping_smi_r12, and the tree, routing and the final
# database run the released scripts on this folder. $(R12_DIR) mirrors the layout of
# $(BUILD), so that the checks and the hand-off run on it with
# BUILD=$(R12_DIR); its partition is release 1.1's. The stage rules are
# flow/release_layout.mk's, which later releases use as well.
R12_DIR      := $(BUILD)/r12
R12_TOP      := $(R12_DIR)/gipping_smi
R12_PORT     := $(R12_DIR)/smi_port
R12_TREE     := $(R12_TOP)/tree
R12_RELEASE  := 1.2
R12_SETTINGS := flow/gipping_smi_r12/settings.tcl flow/gipping_smi/settings.tcl tools/layout_hooks_r12.tcl
R12_COMMON   := $(filter-out flow/gipping_smi/settings.tcl,$(TOP_SCRIPTS)) $(R12_SETTINGS)
R12_PORT_DIR := $(ECO_PORT_DIR)
R12_VIEWS    := $(ECO_VIEWS)
R12_PORT_IN  := $(R12_VIEWS)/smi_port.lef $(R12_VIEWS)/smi_port_SS.lib $(R12_VIEWS)/smi_port_FF.lib
R12_ECO      := $(R12_COMMON) $(filter-out flow/gipping_smi/settings.tcl,$(TOP_LATE)) $(wildcard $(TOP_SDC)) \
                flow/gipping_smi_r12/eco_route.tcl
R12_FLOORPLAN := $(TOP_DIR)/floorplan.odb
R12_NAME     := r12
R12_OVERLAY  :=

include flow/release_layout.mk
$(eval $(call release_layout,R12))


# ----------------------------------------------------------------------------
# Checks, goals, hand-off and picture of release 1.2
# ----------------------------------------------------------------------------
# Release 1.2's hand-off goes to $(BUILD)/handoff_1.2; make handoff builds
# the current release's.
R12_TOP_FILES := $(ECO_TOP_FILES)
R12_GOALS     := flow/gipping_smi_r12/goals.txt
R12_HANDOFF   := $(BUILD)/handoff_1.2
R12_DOCS_COMMIT := fddf21a
$(eval $(call release_checks,R12))

.PHONY: handoff-1.2
handoff-1.2: r12-handoff

# The goal check's failing case: a goal that the figures miss
.PHONY: test-check-goals
test-check-goals:
	@mkdir -p $(R12_DIR)/checks
	@echo "hold_buffer_area_um2_gipping_smi max 1.0 a bound under any routed top" > $(R12_DIR)/checks/case_goals.txt
	@python3 scripts/check_goals.py --goals $(R12_DIR)/checks/case_goals.txt $(R12_DIR)/checks/hold_buffers.txt \
	    > $(R12_DIR)/checks/case_goals.log 2>&1; status=$$?; cat $(R12_DIR)/checks/case_goals.log; \
	test $$status -ne 0 && grep -q '^check_goals: 1 FAILED' $(R12_DIR)/checks/case_goals.log || \
	    { echo "case goals: the check did not fail"; exit 1; }
	@echo "case goals: failed as expected"

# The chain stitch's source check, seen to fail on a pin moved to another
# flop's output
.PHONY: test-scan-leaves
test-scan-leaves: FLOW_THREADS = 4
test-scan-leaves: $(R12_TREE)/cts.odb
	@TREE_DB=$(R12_TREE)/cts.odb PORT_LEF=$(ECO_VIEWS)/smi_port.lef \
	    $(LAYOUT) tests/cases/scan_leaves/moved_pin.tcl > $(R12_TOP)/case_moved_pin.log 2>&1 || \
	    { grep '^case' $(R12_TOP)/case_moved_pin.log; tail -n 5 $(R12_TOP)/case_moved_pin.log; exit 1; }
	@grep '^case' $(R12_TOP)/case_moved_pin.log

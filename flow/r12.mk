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
# BUILD=$(R12_DIR); its partition is release 1.1's.
R12_DIR      := $(BUILD)/r12
R12_TOP      := $(R12_DIR)/gipping_smi
R12_PORT     := $(R12_DIR)/smi_port
R12_TREE     := $(R12_TOP)/tree
R12_RELEASE  := 1.2
R12_SETTINGS := flow/gipping_smi_r12/settings.tcl flow/gipping_smi/settings.tcl tools/layout_hooks_r12.tcl
R12_COMMON   := $(filter-out flow/gipping_smi/settings.tcl,$(TOP_SCRIPTS)) $(R12_SETTINGS)
R12_PORT_IN  := $(ECO_VIEWS)/smi_port.lef $(ECO_VIEWS)/smi_port_SS.lib $(ECO_VIEWS)/smi_port_FF.lib

.PHONY: r12 r12-global r12-place r12-cts r12-route r12-final
r12: r12-final
r12-global: $(R12_TOP)/global.odb
r12-place: $(R12_TOP)/place.odb
r12-cts: $(R12_TOP)/cts.odb
r12-route: $(R12_TOP)/route.odb
r12-final: $(R12_TOP)/final.gds

# $(call r12_stage,SCRIPT,LOG,PICTURE)
define r12_stage
	@mkdir -p $(R12_TOP)
	LEVEL_DIR=$(R12_TOP) PORT_VIEWS=$(ECO_VIEWS) RELEASED_FLOORPLAN=$(TOP_DIR)/floorplan.odb \
	TREE_DB=$(R12_TREE)/cts.odb FIRST_CHAINS=$(R12_TOP)/first_chains.txt \
	    $(call run_layout,$(1),$(R12_TOP)/$(2).log) || { tail -n 20 $(R12_TOP)/$(2).log; exit 1; }
	PICTURE_STEM=$(R12_TOP)/$(3) PORT_VIEWS=$(ECO_VIEWS) \
	    $(PICTURE) flow/top_image.tcl > $(R12_TOP)/$(3).picture.log 2>&1
endef

# ----------------------------------------------------------------------------
# Global placement, first chains and bus layers
# ----------------------------------------------------------------------------
$(R12_TOP)/global.inputs: FORCE
	@$(call stamp,$(TOP_DIR)/floorplan.odb $(R12_PORT_IN) $(R12_COMMON) $(wildcard $(TOP_SDC)) \
	    flow/gipping_smi_r12/global.tcl)

$(R12_TOP)/global.inputs: $(TOP_DIR)/floorplan.odb $(ECO_VIEWS)/final_SS.done

$(R12_TOP)/global.odb: FLOW_THREADS = $(TOP_THREADS)
$(R12_TOP)/global.odb: $(R12_TOP)/global.inputs
	$(call r12_stage,flow/gipping_smi_r12/global.tcl,global,global)
	@cp $(R12_TOP)/scan_chains.txt $(R12_TOP)/first_chains.txt
	@cp -p $(TOP_DIR)/floorplan.odb $(R12_TOP)/floorplan.odb

# ----------------------------------------------------------------------------
# Placement repair with planned repeaters
# ----------------------------------------------------------------------------
$(R12_TOP)/place.inputs: FORCE
	@$(call stamp,$(R12_TOP)/global.odb $(R12_PORT_IN) $(R12_COMMON) $(wildcard $(TOP_SDC)) \
	    flow/gipping_smi_r12/place.tcl)

$(R12_TOP)/place.inputs: $(R12_TOP)/global.odb

$(R12_TOP)/place.odb: FLOW_THREADS = $(TOP_THREADS)
$(R12_TOP)/place.odb: $(R12_TOP)/place.inputs
	$(call r12_stage,flow/gipping_smi_r12/place.tcl,place,placed)

# ----------------------------------------------------------------------------
# Trunk and trees as released, then chains along the leaves
# ----------------------------------------------------------------------------
# The released clock tree stage runs in its own folder, whose hold repair
# the chain stage undoes on the scan inputs and repairs again.
$(R12_TREE)/cts.inputs: FORCE
	@$(call stamp,$(R12_TOP)/place.odb $(R12_PORT_IN) $(TOP_LATE) $(wildcard $(TOP_SDC)) flow/top_cts.tcl)

$(R12_TREE)/cts.inputs: $(R12_TOP)/place.odb

$(R12_TREE)/cts.odb: FLOW_THREADS = $(TOP_THREADS)
$(R12_TREE)/cts.odb: $(R12_TREE)/cts.inputs
	@mkdir -p $(R12_TREE) && ln -sf ../place.odb $(R12_TREE)/place.odb
	LEVEL_DIR=$(R12_TREE) PORT_VIEWS=$(ECO_VIEWS) \
	    $(call run_layout,flow/top_cts.tcl,$(R12_TREE)/cts.log) || { tail -n 20 $(R12_TREE)/cts.log; exit 1; }

$(R12_TOP)/cts.inputs: FORCE
	@$(call stamp,$(R12_TREE)/cts.odb $(R12_TOP)/first_chains.txt $(R12_PORT_IN) $(R12_COMMON) \
	    $(filter-out flow/gipping_smi/settings.tcl,$(TOP_LATE)) $(wildcard $(TOP_SDC)) \
	    flow/gipping_smi_r12/scan.tcl flow/gipping_smi_r12/scan_leaves.tcl)

$(R12_TOP)/cts.inputs: $(R12_TREE)/cts.odb

$(R12_TOP)/cts.odb: FLOW_THREADS = $(TOP_THREADS)
$(R12_TOP)/cts.odb: $(R12_TOP)/cts.inputs
	$(call r12_stage,flow/gipping_smi_r12/scan.tcl,scan,cts)

# ----------------------------------------------------------------------------
# Routing as released, then the sink balance and the hold mend on extracted
# routes
# ----------------------------------------------------------------------------
R12_ROUTING := $(R12_TOP)/routing

$(R12_ROUTING)/route.inputs: FORCE
	@$(call stamp,$(R12_TOP)/cts.odb $(R12_PORT_IN) $(TOP_LATE) $(wildcard $(TOP_SDC)) flow/top_route.tcl)

$(R12_ROUTING)/route.inputs: $(R12_TOP)/cts.odb

$(R12_ROUTING)/route.odb: FLOW_THREADS = $(TOP_THREADS)
$(R12_ROUTING)/route.odb: $(R12_ROUTING)/route.inputs
	@mkdir -p $(R12_ROUTING) && ln -sf ../cts.odb $(R12_ROUTING)/cts.odb
	LEVEL_DIR=$(R12_ROUTING) PORT_VIEWS=$(ECO_VIEWS) \
	    $(call run_layout,flow/top_route.tcl,$(R12_ROUTING)/route.log) || { tail -n 20 $(R12_ROUTING)/route.log; exit 1; }

# The routed top is finished as released in the routing folder and timed
# flat at SS, as the skew schedule's check times it, for the sink balance.
$(R12_ROUTING)/final.inputs: FORCE
	@$(call stamp,$(R12_ROUTING)/route.odb $(R12_PORT_IN) $(TOP_LATE) $(wildcard $(TOP_SDC)) flow/top_finish.tcl)

$(R12_ROUTING)/final.inputs: $(R12_ROUTING)/route.odb

$(R12_ROUTING)/final.odb: FLOW_THREADS = $(TOP_THREADS)
$(R12_ROUTING)/final.odb: $(R12_ROUTING)/final.inputs
	LEVEL_DIR=$(R12_ROUTING) PORT_VIEWS=$(ECO_VIEWS) \
	    $(call run_layout,flow/top_finish.tcl,$(R12_ROUTING)/finish.log) || { tail -n 20 $(R12_ROUTING)/finish.log; exit 1; }

R12_MEASURE := $(R12_TOP)/measure

$(R12_ROUTING)/sink_arrivals.txt: FLOW_THREADS = $(CHECK_THREADS)
$(R12_ROUTING)/sink_arrivals.txt: $(R12_ROUTING)/final.odb $(ECO_PORT_DIR)/final.odb \
        flow/gipping_smi_r12/sink_arrivals.tcl scripts/flat_load.tcl
	@mkdir -p $(R12_MEASURE) && ln -sfn ../routing $(R12_MEASURE)/gipping_smi && \
	    ln -sfn $(abspath $(ECO_PORT_DIR)) $(R12_MEASURE)/smi_port
	BUILD_DIR=$(R12_MEASURE) SINK_ARRIVALS=$@.new $(LAYOUT) flow/gipping_smi_r12/sink_arrivals.tcl \
	    > $(R12_ROUTING)/sink_arrivals.log 2>&1 || { tail -n 20 $(R12_ROUTING)/sink_arrivals.log; exit 1; }
	@grep '^sink arrivals' $(R12_ROUTING)/sink_arrivals.log
	@mv $@.new $@

# The sink balance runs with the slow corner alone, in a folder of its own
R12_BALANCE := $(R12_TOP)/balance
R12_ECO     := $(R12_COMMON) $(filter-out flow/gipping_smi/settings.tcl,$(TOP_LATE)) $(wildcard $(TOP_SDC)) \
               flow/gipping_smi_r12/eco_route.tcl

$(R12_BALANCE)/route.inputs: FORCE
	@$(call stamp,$(R12_ROUTING)/route.odb $(R12_ROUTING)/sink_arrivals.txt $(R12_PORT_IN) $(R12_ECO) \
	    flow/gipping_smi_r12/balance.tcl)

$(R12_BALANCE)/route.inputs: $(R12_ROUTING)/route.odb $(R12_ROUTING)/sink_arrivals.txt

$(R12_BALANCE)/route.odb: FLOW_THREADS = $(TOP_THREADS)
$(R12_BALANCE)/route.odb: $(R12_BALANCE)/route.inputs
	@mkdir -p $(R12_BALANCE)
	LEVEL_DIR=$(R12_BALANCE) PORT_VIEWS=$(ECO_VIEWS) ROUTED_DB=$(R12_ROUTING)/route.odb \
	SINK_ARRIVALS=$(R12_ROUTING)/sink_arrivals.txt \
	    $(call run_layout,flow/gipping_smi_r12/balance.tcl,$(R12_BALANCE)/balance.log) || \
	    { tail -n 20 $(R12_BALANCE)/balance.log; exit 1; }
	@grep '^balance:' $(R12_BALANCE)/balance.log

$(R12_TOP)/route.inputs: FORCE
	@$(call stamp,$(R12_BALANCE)/route.odb $(R12_PORT_IN) $(R12_ECO) flow/gipping_smi_r12/eco.tcl)

$(R12_TOP)/route.inputs: $(R12_BALANCE)/route.odb

$(R12_TOP)/route.odb: FLOW_THREADS = $(TOP_THREADS)
$(R12_TOP)/route.odb: $(R12_TOP)/route.inputs
	@mkdir -p $(R12_TOP)
	LEVEL_DIR=$(R12_TOP) PORT_VIEWS=$(ECO_VIEWS) ROUTED_DB=$(R12_BALANCE)/route.odb \
	    $(call run_layout,flow/gipping_smi_r12/eco.tcl,$(R12_TOP)/eco.log) || { tail -n 20 $(R12_TOP)/eco.log; exit 1; }
	@grep '^eco:' $(R12_TOP)/eco.log
	PICTURE_STEM=$(R12_TOP)/routed PORT_VIEWS=$(ECO_VIEWS) \
	    $(PICTURE) flow/top_image.tcl > $(R12_TOP)/routed.picture.log 2>&1

# ----------------------------------------------------------------------------
# Final database, as released
# ----------------------------------------------------------------------------
$(R12_TOP)/final.inputs: FORCE
	@$(call stamp,$(R12_TOP)/route.odb $(R12_PORT_IN) $(TOP_LATE) $(wildcard $(TOP_SDC)) flow/top_finish.tcl \
	    flow/top_timing.tcl flow/top_merge_gds.py $(ECO_PORT_DIR)/final.gds)

$(R12_TOP)/final.inputs: $(R12_TOP)/route.odb $(ECO_PORT_DIR)/final.odb

$(R12_TOP)/final.odb: FLOW_THREADS = $(TOP_THREADS)
$(R12_TOP)/final.odb: $(R12_TOP)/final.inputs
	$(call r12_stage,flow/top_finish.tcl,finish,final)
	@rm -f $(R12_TOP)/final_timing_SS.rpt $(R12_TOP)/final_timing_FF.rpt
	$(MAKE) --no-print-directory r12-top-timing

.PHONY: r12-top-timing
r12-top-timing: TOP_DIR := $(R12_TOP)
r12-top-timing: TOP_VIEWS := $(ECO_VIEWS)
r12-top-timing:
	$(top_timing)

$(R12_TOP)/final.gds: $(R12_TOP)/final.odb
	klayout -zz -rd def_file=$(R12_TOP)/final.def -rd gds_file=$@ \
	    -rd macros="$(gipping_smi_MACROS)" -rd port_lef=$(ECO_VIEWS)/smi_port.lef \
	    -rd port_gds=$(ECO_PORT_DIR)/final.gds \
	    -r flow/top_merge_gds.py > $(R12_TOP)/gds.log 2>&1 || \
	    { tail -n 20 $(R12_TOP)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Partition of the release
# ----------------------------------------------------------------------------
# The checks and the hand-off read the partition from $(R12_PORT), which is
# release 1.1's folder.
$(R12_PORT): $(ECO_PORT_DIR)/final.odb
	@mkdir -p $(R12_DIR) && ln -sfn ../eco/smi_port $(R12_PORT)

# ----------------------------------------------------------------------------
# Checks and hand-off of release 1.2
# ----------------------------------------------------------------------------
# The flow's own rules would rebuild the released stages in the mirror, so
# its final databases are marked as made.
R12_MADE := -o $(R12_PORT)/final.odb -o $(R12_TOP)/final.odb

.PHONY: r12-checks r12-goals r12-handoff
r12-checks: r12-final $(R12_PORT)
	@status=0; \
	$(MAKE) --no-print-directory checks $(R12_MADE) BUILD=$(R12_DIR) \
	    RESET_FILES="$(ECO_TOP_FILES) $(wildcard rtl/models/*.v) scripts/clock_gate_cells.v" || status=1; \
	echo "=== r12-goals"; $(MAKE) --no-print-directory r12-goals || status=1; \
	exit $$status

# Release goals that sign-off does not measure, on the figures of the checks
R12_GOALS := flow/gipping_smi_r12/goals.txt

r12-goals:
	python3 scripts/check_goals.py --goals $(R12_GOALS) $(R12_DIR)/checks/hold_buffers.txt \
	    $(R12_DIR)/checks/skew_schedule.txt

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

# Release 1.2's hand-off goes to $(BUILD)/handoff, where make
# handoff-readback reads it.
.PHONY: handoff
handoff: r12-handoff

r12-handoff: r12-final $(R12_PORT)
	$(MAKE) --no-print-directory handoff-release $(R12_MADE) BUILD=$(R12_DIR) HANDOFF_DIR=$(BUILD)/handoff \
	    HANDOFF_RELEASE=$(R12_RELEASE)

# The chain stitch's source check, seen to fail on a pin moved to another
# flop's output
.PHONY: test-scan-leaves
test-scan-leaves: FLOW_THREADS = 4
test-scan-leaves: $(R12_TREE)/cts.odb
	@TREE_DB=$(R12_TREE)/cts.odb PORT_LEF=$(ECO_VIEWS)/smi_port.lef \
	    $(LAYOUT) tests/cases/scan_leaves/moved_pin.tcl > $(R12_TOP)/case_moved_pin.log 2>&1 || \
	    { grep '^case' $(R12_TOP)/case_moved_pin.log; tail -n 5 $(R12_TOP)/case_moved_pin.log; exit 1; }
	@grep '^case' $(R12_TOP)/case_moved_pin.log

# ----------------------------------------------------------------------------
# Picture of release 1.2's routed top committed under runs/
# ----------------------------------------------------------------------------
.PHONY: r12-runs-pictures
r12-runs-pictures: r12-final
	PICTURE_STEM=$(R12_TOP)/final PORT_VIEWS=$(ECO_VIEWS) PICTURE_OUT=runs/gipping_smi_r12_routed.png \
	    $(PICTURE) flow/top_image.tcl > $(R12_TOP)/runs_picture.log 2>&1

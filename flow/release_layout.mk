# ============================================================================
# release_layout.mk
# Stages of a top level layout release after its floorplan
# ============================================================================

# Release 1.2's stages, from global placement to the final database, are
# made for each release that uses them by
#
#     $(eval $(call release_layout,PREFIX))
#
# with these variables set first:
#
#     PREFIX_DIR        release folder, which mirrors the layout of $(BUILD)
#     PREFIX_TOP        top level folder, $(PREFIX_DIR)/gipping_smi
#     PREFIX_TREE       folder of the released tree stage, $(PREFIX_TOP)/tree
#     PREFIX_FLOORPLAN  floorplan database that global placement starts from;
#                       it holds the netlist, outline, pins, partitions,
#                       SRAMs, grid and scan flops
#     PREFIX_NAME       stem of the phony targets (r12 gives r12-global ...)
#     PREFIX_OVERLAY    the release's own layout settings, which release 1.2's
#                       settings source last (empty for release 1.2)
#     PREFIX_ECO_OVERLAY  the release's settings of the mend on extracted
#                       routes alone, sourced after the others (may be empty)
#     PREFIX_PORT_DIR   folder of the routed partition that the top places
#     PREFIX_VIEWS      that partition's views
#     PREFIX_PORT_IN    the partition's LEF and Liberty files that the
#                       stages stamp
#
# The stage scripts take the folders and the floorplan database by their
# environment variables, so that every release runs the same scripts.
# $(R12_COMMON) and $(R12_ECO) name the inputs that every release shares.

# $(call release_stage,PREFIX,SCRIPT,LOG,PICTURE)
define release_stage
	@mkdir -p $($(1)_TOP)
	LEVEL_DIR=$($(1)_TOP) PORT_VIEWS=$($(1)_VIEWS) RELEASED_FLOORPLAN=$($(1)_FLOORPLAN) TOP_SETTINGS=flow/gipping_smi_r12/settings.tcl \
	TREE_DB=$($(1)_TREE)/cts.odb FIRST_CHAINS=$($(1)_TOP)/first_chains.txt RELEASE_SETTINGS=$($(1)_OVERLAY) \
	    $(call run_layout,$(2),$($(1)_TOP)/$(3).log) || { tail -n 20 $($(1)_TOP)/$(3).log; exit 1; }
	PICTURE_STEM=$($(1)_TOP)/$(4) PORT_VIEWS=$($(1)_VIEWS) \
	    $(PICTURE) flow/top_image.tcl > $($(1)_TOP)/$(4).picture.log 2>&1
endef

# A release that synthesizes its top again floorplans it with the released
# floorplan script, which gives release 1.2's outline, pins, partitions,
# SRAM places and grid, on its partition's views:
#
#     $(eval $(call release_floorplan,PREFIX))
#
# PREFIX_FLOORPLAN is then $(PREFIX_TOP)/floorplan.odb.
define release_floorplan
$($(1)_TOP)/floorplan.inputs: FORCE
	@$$(call stamp,$($(1)_TOP)/synth.v $($(1)_VIEWS)/smi_port.lef $($(1)_VIEWS)/smi_port_SS.lib $$(TOP_SCRIPTS) \
	    $$(wildcard $$(TOP_SDC)) flow/top_floorplan.tcl)

$($(1)_TOP)/floorplan.inputs: $($(1)_TOP)/synth.v $($(1)_VIEWS)/final_SS.done

$($(1)_FLOORPLAN): FLOW_THREADS = $$(TOP_THREADS)
$($(1)_FLOORPLAN): $($(1)_TOP)/floorplan.inputs
	LEVEL_DIR=$($(1)_TOP) PORT_VIEWS=$($(1)_VIEWS) \
	    $$(call run_layout,flow/top_floorplan.tcl,$($(1)_TOP)/floorplan.log) || \
	    { tail -n 20 $($(1)_TOP)/floorplan.log; exit 1; }
	PICTURE_STEM=$($(1)_TOP)/floorplan PORT_VIEWS=$($(1)_VIEWS) \
	    $$(PICTURE) flow/top_image.tcl > $($(1)_TOP)/floorplan.picture.log 2>&1
endef

define release_layout
.PHONY: $($(1)_NAME) $($(1)_NAME)-global $($(1)_NAME)-place $($(1)_NAME)-cts $($(1)_NAME)-route $($(1)_NAME)-final
$($(1)_NAME): $($(1)_NAME)-final
$($(1)_NAME)-global: $($(1)_TOP)/global.odb
$($(1)_NAME)-place: $($(1)_TOP)/place.odb
$($(1)_NAME)-cts: $($(1)_TOP)/cts.odb
$($(1)_NAME)-route: $($(1)_TOP)/route.odb
$($(1)_NAME)-final: $($(1)_TOP)/final.gds

# Global placement, first chains and bus layers
$($(1)_TOP)/global.inputs: FORCE
	@$$(call stamp,$($(1)_FLOORPLAN) $($(1)_PORT_IN) $$(R12_COMMON) $$(wildcard $$(TOP_SDC)) \
	    flow/top_global.tcl $($(1)_OVERLAY))

$($(1)_TOP)/global.inputs: $($(1)_FLOORPLAN) $($(1)_VIEWS)/final_SS.done

$($(1)_TOP)/global.odb: FLOW_THREADS = $$(TOP_THREADS)
$($(1)_TOP)/global.odb: $($(1)_TOP)/global.inputs
	$$(call release_stage,$(1),flow/top_global.tcl,global,global)
	@cp $($(1)_TOP)/scan_chains.txt $($(1)_TOP)/first_chains.txt
	@test $($(1)_FLOORPLAN) -ef $($(1)_TOP)/floorplan.odb || cp -p $($(1)_FLOORPLAN) $($(1)_TOP)/floorplan.odb

# Placement repair with planned repeaters
$($(1)_TOP)/place.inputs: FORCE
	@$$(call stamp,$($(1)_TOP)/global.odb $($(1)_PORT_IN) $$(R12_COMMON) $$(wildcard $$(TOP_SDC)) \
	    flow/top_place.tcl $($(1)_OVERLAY))

$($(1)_TOP)/place.inputs: $($(1)_TOP)/global.odb

$($(1)_TOP)/place.odb: FLOW_THREADS = $$(TOP_THREADS)
$($(1)_TOP)/place.odb: $($(1)_TOP)/place.inputs
	$$(call release_stage,$(1),flow/top_place.tcl,place,placed)

# Trunk and trees as released, in a folder of their own, whose hold repair
# the chain stage undoes on the scan inputs and repairs again. The released
# stages stamp release 1.0's partition view as well, so it is built first.
$($(1)_TREE)/cts.inputs: FORCE
	@$$(call stamp,$($(1)_TOP)/place.odb $($(1)_PORT_IN) $$(TOP_LATE) $$(wildcard $$(TOP_SDC)) flow/top_cts.tcl \
	    $($(1)_OVERLAY))

$($(1)_TREE)/cts.inputs: $($(1)_TOP)/place.odb $$(TOP_VIEWS)/smi_port_FF.lib

$($(1)_TREE)/cts.odb: FLOW_THREADS = $$(TOP_THREADS)
$($(1)_TREE)/cts.odb: $($(1)_TREE)/cts.inputs
	@mkdir -p $($(1)_TREE) && ln -sf ../place.odb $($(1)_TREE)/place.odb
	LEVEL_DIR=$($(1)_TREE) PORT_VIEWS=$($(1)_VIEWS) RELEASE_SETTINGS=$($(1)_OVERLAY) \
	    $$(call run_layout,flow/top_cts.tcl,$($(1)_TREE)/cts.log) || { tail -n 20 $($(1)_TREE)/cts.log; exit 1; }

# Chains along the leaves
$($(1)_TOP)/cts.inputs: FORCE
	@$$(call stamp,$($(1)_TREE)/cts.odb $($(1)_TOP)/first_chains.txt $($(1)_PORT_IN) $$(R12_COMMON) \
	    $$(filter-out flow/gipping_smi/settings.tcl,$$(TOP_LATE)) $$(wildcard $$(TOP_SDC)) \
	    flow/gipping_smi_r12/scan.tcl flow/gipping_smi_r12/scan_leaves.tcl $($(1)_OVERLAY))

$($(1)_TOP)/cts.inputs: $($(1)_TREE)/cts.odb

$($(1)_TOP)/cts.odb: FLOW_THREADS = $$(TOP_THREADS)
$($(1)_TOP)/cts.odb: $($(1)_TOP)/cts.inputs
	$$(call release_stage,$(1),flow/gipping_smi_r12/scan.tcl,scan,cts)

# Routing as released
$($(1)_TOP)/routing/route.inputs: FORCE
	@$$(call stamp,$($(1)_TOP)/cts.odb $($(1)_PORT_IN) $$(TOP_LATE) $$(wildcard $$(TOP_SDC)) flow/top_route.tcl \
	    $($(1)_OVERLAY))

$($(1)_TOP)/routing/route.inputs: $($(1)_TOP)/cts.odb

$($(1)_TOP)/routing/route.odb: FLOW_THREADS = $$(TOP_THREADS)
$($(1)_TOP)/routing/route.odb: $($(1)_TOP)/routing/route.inputs
	@mkdir -p $($(1)_TOP)/routing && ln -sf ../cts.odb $($(1)_TOP)/routing/cts.odb
	LEVEL_DIR=$($(1)_TOP)/routing PORT_VIEWS=$($(1)_VIEWS) RELEASE_SETTINGS=$($(1)_OVERLAY) \
	    $$(call run_layout,flow/top_route.tcl,$($(1)_TOP)/routing/route.log) || \
	    { tail -n 20 $($(1)_TOP)/routing/route.log; exit 1; }

# The routed top is finished as released in the routing folder and timed
# flat at SS, as the skew schedule's check times it, for the sink balance.
$($(1)_TOP)/routing/final.inputs: FORCE
	@$$(call stamp,$($(1)_TOP)/routing/route.odb $($(1)_PORT_IN) $$(TOP_LATE) $$(wildcard $$(TOP_SDC)) \
	    flow/top_finish.tcl)

$($(1)_TOP)/routing/final.inputs: $($(1)_TOP)/routing/route.odb

$($(1)_TOP)/routing/final.odb: FLOW_THREADS = $$(TOP_THREADS)
$($(1)_TOP)/routing/final.odb: $($(1)_TOP)/routing/final.inputs
	LEVEL_DIR=$($(1)_TOP)/routing PORT_VIEWS=$($(1)_VIEWS) \
	    $$(call run_layout,flow/top_finish.tcl,$($(1)_TOP)/routing/finish.log) || \
	    { tail -n 20 $($(1)_TOP)/routing/finish.log; exit 1; }

$($(1)_TOP)/routing/sink_arrivals.txt: FLOW_THREADS = $$(CHECK_THREADS)
$($(1)_TOP)/routing/sink_arrivals.txt: $($(1)_TOP)/routing/final.odb $($(1)_PORT_DIR)/final.odb \
        flow/gipping_smi_r12/sink_arrivals.tcl scripts/flat_load.tcl
	@mkdir -p $($(1)_TOP)/measure && ln -sfn ../routing $($(1)_TOP)/measure/gipping_smi && \
	    ln -sfn $$(abspath $($(1)_PORT_DIR)) $($(1)_TOP)/measure/smi_port
	BUILD_DIR=$($(1)_TOP)/measure SINK_ARRIVALS=$$@.new TAP_ARRIVALS=$($(1)_TOP)/routing/tap_arrivals.txt \
	    $$(LAYOUT) flow/gipping_smi_r12/sink_arrivals.tcl \
	    > $($(1)_TOP)/routing/sink_arrivals.log 2>&1 || { tail -n 20 $($(1)_TOP)/routing/sink_arrivals.log; exit 1; }
	@grep '^sink arrivals' $($(1)_TOP)/routing/sink_arrivals.log
	@mv $$@.new $$@

# The sink balance runs with the slow corner alone, in a folder of its own
$($(1)_TOP)/balance/route.inputs: FORCE
	@$$(call stamp,$($(1)_TOP)/routing/route.odb $($(1)_TOP)/routing/sink_arrivals.txt $($(1)_PORT_IN) \
	    $$(R12_ECO) flow/gipping_smi_r12/balance.tcl $($(1)_OVERLAY))

$($(1)_TOP)/balance/route.inputs: $($(1)_TOP)/routing/route.odb $($(1)_TOP)/routing/sink_arrivals.txt

$($(1)_TOP)/balance/route.odb: FLOW_THREADS = $$(TOP_THREADS)
$($(1)_TOP)/balance/route.odb: $($(1)_TOP)/balance/route.inputs
	@mkdir -p $($(1)_TOP)/balance
	LEVEL_DIR=$($(1)_TOP)/balance PORT_VIEWS=$($(1)_VIEWS) ROUTED_DB=$($(1)_TOP)/routing/route.odb \
	SINK_ARRIVALS=$($(1)_TOP)/routing/sink_arrivals.txt TAP_ARRIVALS=$($(1)_TOP)/routing/tap_arrivals.txt \
	RELEASE_SETTINGS=$($(1)_OVERLAY) \
	    $$(call run_layout,flow/gipping_smi_r12/balance.tcl,$($(1)_TOP)/balance/balance.log) || \
	    { tail -n 20 $($(1)_TOP)/balance/balance.log; exit 1; }
	@grep '^balance:' $($(1)_TOP)/balance/balance.log

# The hold mend on extracted routes
$($(1)_TOP)/route.inputs: FORCE
	@$$(call stamp,$($(1)_TOP)/balance/route.odb $($(1)_PORT_IN) $$(R12_ECO) flow/gipping_smi_r12/eco.tcl \
	    $($(1)_OVERLAY) $($(1)_ECO_OVERLAY))

$($(1)_TOP)/route.inputs: $($(1)_TOP)/balance/route.odb

$($(1)_TOP)/route.odb: FLOW_THREADS = $$(TOP_THREADS)
$($(1)_TOP)/route.odb: $($(1)_TOP)/route.inputs
	@mkdir -p $($(1)_TOP)
	LEVEL_DIR=$($(1)_TOP) PORT_VIEWS=$($(1)_VIEWS) ROUTED_DB=$($(1)_TOP)/balance/route.odb \
	RELEASE_SETTINGS=$($(1)_OVERLAY) ECO_SETTINGS=$($(1)_ECO_OVERLAY) \
	    $$(call run_layout,flow/gipping_smi_r12/eco.tcl,$($(1)_TOP)/eco.log) || \
	    { tail -n 20 $($(1)_TOP)/eco.log; exit 1; }
	@grep '^eco:' $($(1)_TOP)/eco.log
	PICTURE_STEM=$($(1)_TOP)/routed PORT_VIEWS=$($(1)_VIEWS) \
	    $$(PICTURE) flow/top_image.tcl > $($(1)_TOP)/routed.picture.log 2>&1

# Final database, as released
$($(1)_TOP)/final.inputs: FORCE
	@$$(call stamp,$($(1)_TOP)/route.odb $($(1)_PORT_IN) $$(TOP_LATE) $$(wildcard $$(TOP_SDC)) flow/top_finish.tcl \
	    flow/top_timing.tcl flow/top_merge_gds.py $($(1)_PORT_DIR)/final.gds)

$($(1)_TOP)/final.inputs: $($(1)_TOP)/route.odb $($(1)_PORT_DIR)/final.odb

$($(1)_TOP)/final.odb: FLOW_THREADS = $$(TOP_THREADS)
$($(1)_TOP)/final.odb: $($(1)_TOP)/final.inputs
	$$(call release_stage,$(1),flow/top_finish.tcl,finish,final)
	@rm -f $($(1)_TOP)/final_timing_SS.rpt $($(1)_TOP)/final_timing_FF.rpt
	$$(MAKE) --no-print-directory $($(1)_NAME)-top-timing

.PHONY: $($(1)_NAME)-top-timing
$($(1)_NAME)-top-timing: TOP_DIR := $($(1)_TOP)
$($(1)_NAME)-top-timing: TOP_VIEWS := $($(1)_VIEWS)
$($(1)_NAME)-top-timing:
	$$(top_timing)

$($(1)_TOP)/final.gds: $($(1)_TOP)/final.odb
	klayout -zz -rd def_file=$($(1)_TOP)/final.def -rd gds_file=$$@ \
	    -rd macros="$$(gipping_smi_MACROS)" -rd port_lef=$($(1)_VIEWS)/smi_port.lef \
	    -rd port_gds=$($(1)_PORT_DIR)/final.gds \
	    -r flow/top_merge_gds.py > $($(1)_TOP)/gds.log 2>&1 || \
	    { tail -n 20 $($(1)_TOP)/gds.log; exit 1; }

# The checks and the hand-off read the partition from the release folder,
# which links release 1.1's where the release keeps it.
ifneq ($(abspath $($(1)_PORT_DIR)),$(abspath $($(1)_DIR)/smi_port))
$($(1)_DIR)/smi_port: $($(1)_PORT_DIR)/final.odb
	@mkdir -p $($(1)_DIR) && ln -sfn ../eco/smi_port $($(1)_DIR)/smi_port
endif
endef

# ----------------------------------------------------------------------------
# Checks, goals, hand-off and picture of a release
# ----------------------------------------------------------------------------
# $(eval $(call release_checks,PREFIX)) with, besides the variables above:
#
#     PREFIX_RELEASE    release number, written in the hand-off's manifest
#     PREFIX_TOP_FILES  RTL of the top that the four-state reset check reads
#     PREFIX_GOALS      goals that sign-off does not measure
#     PREFIX_GOAL_FIGURES  figure files of the checks that the goals read
#                       besides the hold buffers and the skew schedule
#     PREFIX_HANDOFF    hand-off folder
#     PREFIX_DOCS_COMMIT  commit whose documents the hand-off carries (empty
#                       for the current release)
#     PREFIX_EXTRA_CHECKS  the release's own check targets, run after the
#                       project's checks (empty for none)
#
# The flow's own rules would rebuild the released stages in the mirror, so
# its final databases are marked as made.
define release_checks
$(1)_MADE := -o $($(1)_DIR)/smi_port/final.odb -o $($(1)_TOP)/final.odb

.PHONY: $($(1)_NAME)-checks $($(1)_NAME)-goals $($(1)_NAME)-handoff $($(1)_NAME)-runs-pictures
$($(1)_NAME)-checks: $($(1)_NAME)-final $($(1)_DIR)/smi_port
	@status=0; \
	$$(MAKE) --no-print-directory checks $$($(1)_MADE) BUILD=$($(1)_DIR) \
	    RESET_FILES="$$($(1)_TOP_FILES) $$(wildcard rtl/models/*.v) scripts/clock_gate_cells.v" || status=1; \
	for target in $$($(1)_EXTRA_CHECKS); do \
	    echo "=== $$$$target"; $$(MAKE) --no-print-directory $$$$target || status=1; \
	done; \
	echo "=== $($(1)_NAME)-goals"; $$(MAKE) --no-print-directory $($(1)_NAME)-goals || status=1; \
	exit $$$$status

# Release goals that sign-off does not measure, on the figures of the checks
$($(1)_NAME)-goals:
	python3 scripts/check_goals.py --goals $$($(1)_GOALS) $($(1)_DIR)/checks/hold_buffers.txt \
	    $($(1)_DIR)/checks/skew_schedule.txt $$($(1)_GOAL_FIGURES)

$($(1)_NAME)-handoff: $($(1)_NAME)-final $($(1)_DIR)/smi_port
	$$(MAKE) --no-print-directory handoff-release $$($(1)_MADE) BUILD=$($(1)_DIR) HANDOFF_DIR=$$($(1)_HANDOFF) \
	    HANDOFF_RELEASE=$$($(1)_RELEASE) HANDOFF_DOCS_COMMIT=$$($(1)_DOCS_COMMIT)

# Picture of the routed top committed under runs/
$($(1)_NAME)-runs-pictures: $($(1)_NAME)-final
	PICTURE_STEM=$($(1)_TOP)/final PORT_VIEWS=$($(1)_VIEWS) PICTURE_OUT=runs/gipping_smi_$($(1)_NAME)_routed.png \
	    $$(PICTURE) flow/top_image.tcl > $($(1)_TOP)/runs_picture.log 2>&1
endef

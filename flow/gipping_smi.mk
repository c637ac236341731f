# ============================================================================
# gipping_smi.mk
# Tile top level floorplan and placement targets
# ============================================================================

TOP_DIR     := $(BUILD)/gipping_smi
TOP_VIEWS   ?= $(BUILD)/smi_port/views
TOP_THREADS ?= 8
TOP_SDC     := constraints/gipping_smi.func.sdc constraints/gipping_smi.sdc constraints/common.sdc
TOP_SCRIPTS := flow/common/platform.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/grid_vias.tcl flow/common/figures.tcl \
               flow/gipping_smi/settings.tcl tools/layout_hooks.tcl
TOP_PORT    := $(TOP_VIEWS)/smi_port.lef $(TOP_VIEWS)/smi_port_SS.lib

.PHONY: floorplan-gipping_smi global-gipping_smi place-gipping_smi
floorplan-gipping_smi: $(TOP_DIR)/floorplan.odb
global-gipping_smi: $(TOP_DIR)/global.odb
place-gipping_smi: $(TOP_DIR)/place.odb

$(TOP_DIR)/floorplan.inputs: FORCE
	@$(call stamp,$(TOP_DIR)/synth.v $(TOP_PORT) $(TOP_SCRIPTS) $(wildcard $(TOP_SDC)) flow/top_floorplan.tcl)

$(TOP_DIR)/global.inputs: FORCE
	@$(call stamp,$(TOP_DIR)/floorplan.odb $(TOP_PORT) $(TOP_SCRIPTS) $(wildcard $(TOP_SDC)) flow/top_global.tcl)

$(TOP_DIR)/place.inputs: FORCE
	@$(call stamp,$(TOP_DIR)/global.odb $(TOP_PORT) $(TOP_SCRIPTS) $(wildcard $(TOP_SDC)) flow/top_place.tcl)

$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/synth.v $(TOP_PORT)
$(TOP_DIR)/global.inputs: $(TOP_DIR)/floorplan.odb
$(TOP_DIR)/place.inputs: $(TOP_DIR)/global.odb

# $(call top_stage,STAGE,DEF)
define top_stage
	LEVEL_DIR=$(TOP_DIR) PORT_VIEWS=$(TOP_VIEWS) \
	    $(call run_layout,flow/top_$(1).tcl,$(TOP_DIR)/$(1).log) || \
	    { tail -n 20 $(TOP_DIR)/$(1).log; exit 1; }
	PICTURE_STEM=$(TOP_DIR)/$(2) PORT_VIEWS=$(TOP_VIEWS) \
	    $(PICTURE) flow/top_image.tcl > $(TOP_DIR)/$(2).picture.log 2>&1
endef

$(TOP_DIR)/floorplan.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	$(call top_stage,floorplan,floorplan)

$(TOP_DIR)/global.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_DIR)/global.odb: $(TOP_DIR)/global.inputs
	$(call top_stage,global,global)

$(TOP_DIR)/place.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.inputs
	$(call top_stage,place,placed)

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
TOP_LATE  := $(TOP_SCRIPTS) flow/common/corners.tcl flow/common/report.tcl flow/top_report.tcl flow/top_checks.tcl flow/top_sinks.tcl \
             $(TOP_VIEWS)/smi_port_FF.lib
PORT_GDS  := $(BUILD)/smi_port/final.gds

.PHONY: cts-gipping_smi route-gipping_smi finish-gipping_smi
cts-gipping_smi: $(TOP_DIR)/cts.odb
route-gipping_smi: $(TOP_DIR)/route.odb
finish-gipping_smi: $(TOP_DIR)/final.odb

$(TOP_DIR)/cts.inputs: FORCE
	@$(call stamp,$(TOP_DIR)/place.odb $(TOP_PORT) $(TOP_LATE) $(wildcard $(TOP_SDC)) flow/top_cts.tcl)

$(TOP_DIR)/route.inputs: FORCE
	@$(call stamp,$(TOP_DIR)/cts.odb $(TOP_PORT) $(TOP_LATE) $(wildcard $(TOP_SDC)) flow/top_route.tcl)

$(TOP_DIR)/final.inputs: FORCE
	@$(call stamp,$(TOP_DIR)/route.odb $(TOP_PORT) $(TOP_LATE) $(wildcard $(TOP_SDC)) flow/top_finish.tcl \
	    flow/top_timing.tcl flow/top_merge_gds.py $(PORT_GDS))

$(TOP_DIR)/cts.inputs: $(TOP_DIR)/place.odb
$(TOP_DIR)/route.inputs: $(TOP_DIR)/cts.odb
$(TOP_DIR)/final.inputs: $(TOP_DIR)/route.odb

$(TOP_DIR)/cts.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.inputs
	$(call top_stage,cts,cts)

$(TOP_DIR)/route.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.inputs
	$(call top_stage,route,routed)

# Both corners are extracted and timed side by side.
define top_timing
	@status=0; jobs=""; for corner in SS FF; do \
	    LEVEL_DIR=$(TOP_DIR) PORT_VIEWS=$(TOP_VIEWS) TIMING_CORNER=$$corner \
	        $(TIMER) flow/top_timing.tcl > $(TOP_DIR)/timing_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; \
	for corner in SS FF; do \
	    test -s $(TOP_DIR)/final_timing_$$corner.rpt || { tail -n 20 $(TOP_DIR)/timing_$$corner.log; status=1; }; \
	done; exit $$status
endef

# The GDS holds the kit's cells and the routed partition, each by its own
# layout, and the SRAMs as empty cells.
$(TOP_DIR)/final.odb: FLOW_THREADS = $(TOP_THREADS)
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.inputs
	$(call top_stage,finish,final)
	@rm -f $(TOP_DIR)/final_timing_SS.rpt $(TOP_DIR)/final_timing_FF.rpt
	$(top_timing)
	klayout -zz -rd def_file=$(TOP_DIR)/final.def -rd gds_file=$(TOP_DIR)/final.gds \
	    -rd macros="$(gipping_smi_MACROS)" -rd port_lef=$(TOP_VIEWS)/smi_port.lef -rd port_gds=$(PORT_GDS) \
	    -r flow/top_merge_gds.py > $(TOP_DIR)/gds.log 2>&1 || \
	    { tail -n 20 $(TOP_DIR)/gds.log; exit 1; }

# ============================================================================
# smi_port.mk
# Partition clock tree, routing, finish, views and equivalence
# ============================================================================

PORT_CORNERS := SS TT FF
PORT_LATE    := $(PORT_SCRIPTS) flow/smi_port/closing.tcl flow/common/corners.tcl \
                flow/common/report.tcl
PORT_VIEWS   := $(PORT_DIR)/views
PORT_ROUTED  := $(if $(PORT_ECO_SETTINGS),$(PORT_DIR)/eco/route.odb,$(PORT_DIR)/route.odb)

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
.PHONY: cts-smi_port route-smi_port finish-smi_port
cts-smi_port: $(PORT_DIR)/cts.odb
route-smi_port: $(PORT_DIR)/route.odb
finish-smi_port: $(PORT_DIR)/final.odb

$(PORT_DIR)/cts.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/place.odb $(PORT_LATE) $(PORT_SDC) flow/smi_port/cts.tcl)

$(PORT_DIR)/route.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/cts.odb $(PORT_LATE) $(PORT_SDC) flow/smi_port/route.tcl)

$(PORT_DIR)/final.inputs: FORCE
	@$(call stamp,$(PORT_ROUTED) $(PORT_LATE) $(PORT_SDC) flow/smi_port/finish.tcl \
	    flow/common/merge_gds.py)

$(PORT_DIR)/cts.inputs: $(PORT_DIR)/place.odb
$(PORT_DIR)/route.inputs: $(PORT_DIR)/cts.odb
$(PORT_DIR)/final.inputs: $(PORT_ROUTED)

$(PORT_DIR)/cts.odb: $(PORT_DIR)/cts.inputs
	$(call layout_stage,cts,cts)

$(PORT_DIR)/route.odb: $(PORT_DIR)/route.inputs
	$(call layout_stage,route,routed)

# A release that names PORT_ECO_SETTINGS mends hold on the routed
# partition's extracted wires (flow/smi_port/eco.tcl), in a folder of its
# own, and the finish takes the mended database.
ifneq ($(PORT_ECO_SETTINGS),)
$(PORT_DIR)/eco/route.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/route.odb $(PORT_LATE) $(PORT_SDC) flow/smi_port/eco.tcl \
	    flow/gipping_smi_r12/eco_route.tcl tools/layout_hooks_r12.tcl $(PORT_ECO_SETTINGS))

$(PORT_DIR)/eco/route.inputs: $(PORT_DIR)/route.odb

$(PORT_DIR)/eco/route.odb: $(PORT_DIR)/eco/route.inputs
	LEVEL_DIR=$(PORT_DIR)/eco ROUTED_DB=$(PORT_DIR)/route.odb ECO_SETTINGS=$(PORT_ECO_SETTINGS) \
	    $(call run_layout,flow/smi_port/eco.tcl,$(PORT_DIR)/eco/eco.log) || \
	    { tail -n 20 $(PORT_DIR)/eco/eco.log; exit 1; }
	@grep '^eco:' $(PORT_DIR)/eco/eco.log
	PICTURE_STEM=$(PORT_DIR)/eco/routed PICTURE_MACROS="$(smi_port_MACROS)" \
	    $(PICTURE) flow/common/picture.tcl > $(PORT_DIR)/eco/picture.log 2>&1
endif

# The GDS is merged from the DEF by KLayout, with the cells' own layout.
$(PORT_DIR)/final.odb: $(PORT_DIR)/final.inputs
	LEVEL_DIR=$(PORT_DIR) ROUTED_DB=$(PORT_ROUTED) $(call run_layout,flow/smi_port/finish.tcl,$(PORT_DIR)/finish.log) || \
	    { tail -n 20 $(PORT_DIR)/finish.log; exit 1; }
	PICTURE_STEM=$(PORT_DIR)/final PICTURE_MACROS="$(smi_port_MACROS)" \
	    $(PICTURE) flow/common/picture.tcl > $(PORT_DIR)/finish.picture.log 2>&1
	klayout -zz -rd def_file=$(PORT_DIR)/final.def -rd gds_file=$(PORT_DIR)/final.gds \
	    -rd macros="$(smi_port_MACROS)" -r flow/common/merge_gds.py > $(PORT_DIR)/gds.log 2>&1 || \
	    { tail -n 20 $(PORT_DIR)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each corner's view is written in a session of its own. The views of the
# placed partition let the top level start early, and those of the routed
# one replace them in the same folder.
.PHONY: views views-smi_port views-placed-smi_port
views: views-smi_port
views-smi_port: $(foreach c,$(PORT_CORNERS),$(PORT_VIEWS)/final_$(c).done)
views-placed-smi_port: $(foreach c,$(PORT_CORNERS),$(PORT_VIEWS)/placed_$(c).done)

$(PORT_DIR)/views_placed.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/place.odb $(PORT_SCRIPTS) $(PORT_SDC) flow/smi_port/closing.tcl \
	    flow/smi_port/views.tcl flow/smi_port/views.sdc)

$(PORT_DIR)/views_final.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/final.odb $(foreach c,$(PORT_CORNERS),$(PORT_DIR)/final_$(c).spef) \
	    $(PORT_SCRIPTS) $(PORT_SDC) flow/smi_port/closing.tcl flow/smi_port/views.tcl flow/smi_port/views.sdc)

$(PORT_DIR)/views_placed.inputs: $(PORT_DIR)/place.odb
$(PORT_DIR)/views_final.inputs: $(PORT_DIR)/final.odb

# $(call port_view,DATABASE,CORNER)
define port_view
	@mkdir -p $(PORT_VIEWS)
	LEVEL_DIR=$(PORT_DIR) VIEW_STAGE=$(1) VIEW_CORNER=$(2) \
	    $(call run_layout,flow/smi_port/views.tcl,$(PORT_DIR)/views_$(1)_$(2).log) || \
	    { tail -n 20 $(PORT_DIR)/views_$(1)_$(2).log; exit 1; }
	@echo "$(1) $$(date -u +%FT%TZ)" > $(PORT_VIEWS)/source_$(2).txt
endef

# Views of the placed partition never replace those of the routed one.
$(PORT_VIEWS)/placed_%.done: $(PORT_DIR)/views_placed.inputs
	@if ls $(PORT_VIEWS)/final_*.done > /dev/null 2>&1; then \
	    echo "views: $(PORT_VIEWS) holds views of the routed partition; remove its final_*.done to replace them"; \
	    exit 1; fi
	$(call port_view,place,$*)
	@touch $@

$(PORT_VIEWS)/final_%.done: $(PORT_DIR)/views_final.inputs
	$(call port_view,final,$*)
	@rm -f $(PORT_VIEWS)/placed_$*.done
	@touch $@

# The LEF and Liberty files that the top reads come with the routed views,
# which a build from an empty folder makes first.
$(PORT_VIEWS)/smi_port.lef $(foreach c,$(PORT_CORNERS),$(PORT_VIEWS)/smi_port_$(c).lib): \
        $(foreach c,$(PORT_CORNERS),$(PORT_VIEWS)/final_$(c).done) ;

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------------
# The routed netlist carries the port buffers, the clock trees and every
# repair since placement, against the RTL with scan_en held low.
.PHONY: equivalence-final-smi_port
equivalence-final-smi_port: $(PORT_DIR)/final.odb
	EQ_FILES="$(smi_port_FILES)" \
	EQ_LIBS="$(SLOW_CELL_LIBS) $(foreach m,$(smi_port_MACROS),$(LIB_DIR)/$(m).lib)" \
	EQ_CLOCKS="cclk rxclk" EQ_STAGES=$(PORT_DIR)/stages EQ_SCAN_OUT=scan_out \
	$(call run_equivalence,smi_port,$(PORT_DIR)/final.v,$(PORT_DIR)/equivalence_final)

# ============================================================================
# flow.mk
# Synthesis, floorplan and placement targets of each level
# ============================================================================

SIGNOFF_SDC_DIR ?= /opt/signoff

# The layout tool draws no pictures, so OpenROAD draws them from the DEF.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads 2

# The final slack is extracted and timed by OpenROAD, as at sign-off.
TIMER := openroad -no_splash -exit -threads 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# flow/common/platform.tcl names the files; $(call platform,TCL) prints what
# the Tcl expression gives there.
platform = $(shell printf 'source flow/common/platform.tcl\nputs [%s]\n' '$(1)' | tclsh)

SLOW_CELL_LIBS := $(call platform,cell_libs SS)
LIB_DIR        := $(call platform,set lib_dir)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

smi_port_FILES      := $(call json_files,designs/smi_port.json)
smi_port_MACROS     := fakeram7_128x64
smi_port_BLACKBOX   :=
gipping_smi_FILES   := $(call json_files,design.json)
gipping_smi_MACROS  := fakeram_256x64
gipping_smi_BLACKBOX := smi_port

SYNTH_MODE ?= func

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone only when its inputs really differ.
# $(call stamp,FILES)
stamp = mkdir -p $(@D) && md5sum $(1) > $@.new && \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.NOTINTERMEDIATE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth-smi_port synth-gipping_smi
synth-smi_port: $(BUILD)/smi_port/synth.v
synth-gipping_smi: $(BUILD)/gipping_smi/synth.v

# Every synthesis, of release 1.0 and of the patched releases
# (flow/patched_release.mk), stamps and runs alike:
# $(call synth_stamp,LEVEL,FILES) and $(call synthesize,LEVEL,FILES)
synth_stamp = $(call stamp,$(2) constraints/$(1).$(SYNTH_MODE).sdc constraints/$(1).sdc constraints/common.sdc \
    tools/synth.tcl flow/common/platform.tcl)

define synthesize
	SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_FILES="$(2)" SYNTH_BLACKBOX="$($(1)_BLACKBOX)" \
	SYNTH_SDC=constraints/$(1).$(SYNTH_MODE).sdc SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_MACROS="$($(1)_MACROS)" \
	$(SYNTH_COMMAND)
	@cat $(@D)/cell_count.txt
endef

$(BUILD)/%/synth.inputs: FORCE
	@$(call synth_stamp,$*,$($*_FILES))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs
	$(call synthesize,$*,$($*_FILES))

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------
PORT_DIR     := $(BUILD)/smi_port
PORT_SCRIPTS := flow/common/platform.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/grid_vias.tcl \
                flow/common/figures.tcl flow/smi_port/settings.tcl tools/layout_hooks.tcl $(PORT_RELEASE_SETTINGS)
PORT_SDC     := constraints/smi_port.func.sdc constraints/smi_port.sdc constraints/common.sdc

.PHONY: floorplan-smi_port global-smi_port place-smi_port
floorplan-smi_port: $(PORT_DIR)/floorplan.odb
global-smi_port: $(PORT_DIR)/global.odb
place-smi_port: $(PORT_DIR)/place.odb

$(PORT_DIR)/floorplan.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/synth.v $(PORT_SCRIPTS) $(PORT_SDC) flow/smi_port/floorplan.tcl)

$(PORT_DIR)/global.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/floorplan.odb $(PORT_SCRIPTS) $(PORT_SDC) flow/smi_port/global.tcl)

$(PORT_DIR)/place.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/global.odb $(PORT_SCRIPTS) $(PORT_SDC) flow/smi_port/place.tcl)

$(PORT_DIR)/floorplan.inputs: $(PORT_DIR)/synth.v
$(PORT_DIR)/global.inputs: $(PORT_DIR)/floorplan.odb
$(PORT_DIR)/place.inputs: $(PORT_DIR)/global.odb

# $(call layout_stage,STAGE,DEF)
define layout_stage
	LEVEL_DIR=$(PORT_DIR) $(call run_layout,flow/smi_port/$(1).tcl,$(PORT_DIR)/$(1).log) || \
	    { tail -n 20 $(PORT_DIR)/$(1).log; exit 1; }
	PICTURE_STEM=$(PORT_DIR)/$(2) PICTURE_MACROS="$(smi_port_MACROS)" \
	    $(PICTURE) flow/common/picture.tcl > $(PORT_DIR)/$(1).picture.log 2>&1
endef

$(PORT_DIR)/floorplan.odb: $(PORT_DIR)/floorplan.inputs
	$(call layout_stage,floorplan,floorplan)

$(PORT_DIR)/global.odb: $(PORT_DIR)/global.inputs
	$(call layout_stage,global,global)

$(PORT_DIR)/place.odb: $(PORT_DIR)/place.inputs
	$(call layout_stage,place,placed)

# ----------------------------------------------------------------------------
# Equivalence of the partition netlist
# ----------------------------------------------------------------------------
# The last netlist of the flow through global placement, scan chains
# stitched, against the RTL with scan_en held low.
PORT_EQ_NETLIST ?= $(PORT_DIR)/global.v

.PHONY: equivalence-smi_port
equivalence-smi_port: $(PORT_DIR)/global.odb
	EQ_FILES="$(smi_port_FILES)" \
	EQ_LIBS="$(SLOW_CELL_LIBS) $(foreach m,$(smi_port_MACROS),$(LIB_DIR)/$(m).lib)" \
	EQ_CLOCKS="cclk rxclk" EQ_STAGES=$(PORT_DIR)/stages EQ_SCAN_OUT=scan_out \
	$(call run_equivalence,smi_port,$(PORT_EQ_NETLIST),$(PORT_DIR)/equivalence)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
.PHONY: check-floorplan-smi_port test-check-floorplan
check-floorplan-smi_port: $(PORT_DIR)/place.odb
	LEVEL=smi_port STAGE=floorplan DB=$(PORT_DIR)/floorplan.odb \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(PORT_DIR)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|info|check_floorplan)' $(PORT_DIR)/check_floorplan.log; \
	test $$status -eq 0
	LEVEL=smi_port STAGE=placed DB=$(PORT_DIR)/place.odb \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(PORT_DIR)/check_placed.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|info|check_floorplan)' $(PORT_DIR)/check_placed.log; \
	test $$status -eq 0

# The check must fail on a placement with known faults, and name each.
test-check-floorplan: $(PORT_DIR)/place.odb
	LEVEL=smi_port STAGE=placed DB=$(PORT_DIR)/place.odb \
	MUTATION=tests/cases/check_floorplan/bad_placement.tcl \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(PORT_DIR)/check_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_floorplan)' $(PORT_DIR)/check_bad.log; \
	test $$status -eq 1 && grep -qxFf tests/cases/check_floorplan/expected.txt $(PORT_DIR)/check_bad.log && \
	test $$(grep -cxFf tests/cases/check_floorplan/expected.txt $(PORT_DIR)/check_bad.log) -eq \
	    $$(wc -l < tests/cases/check_floorplan/expected.txt)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci-flow ci-floorplan
ci-flow:
	scripts/ci_step.sh flow-smi_port $(MAKE) --no-print-directory r15-global-smi_port
	scripts/ci_step.sh equivalence-smi_port $(MAKE) --no-print-directory r15-equivalence-global-smi_port

# The current release's partition, at its floorplan and after placement,
# with its own settings
ci-floorplan:
	scripts/ci_step.sh floorplan-targets-smi_port $(MAKE) --no-print-directory r15-check-floorplan
	scripts/ci_step.sh floorplan-check-case $(MAKE) --no-print-directory r15-test-check-floorplan

-include flow/gipping_smi.mk
-include flow/smi_port.mk
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Pictures committed under runs/
# ----------------------------------------------------------------------------
.PHONY: runs-pictures
runs-pictures:
	PICTURE_STEM=$(BUILD)/smi_port/final PICTURE_MACROS="fakeram7_128x64" PICTURE_OUT=runs/smi_port_routed.png \
	    $(PICTURE) flow/common/picture.tcl > $(BUILD)/smi_port/runs_picture.log 2>&1
	PICTURE_STEM=$(BUILD)/gipping_smi/placed PORT_VIEWS=$(TOP_VIEWS) PICTURE_OUT=runs/gipping_smi_placed.png \
	    $(PICTURE) flow/top_image.tcl > $(BUILD)/gipping_smi/runs_placed_picture.log 2>&1
	PICTURE_STEM=$(BUILD)/gipping_smi/final PORT_VIEWS=$(TOP_VIEWS) PICTURE_OUT=runs/gipping_smi_routed.png \
	    $(PICTURE) flow/top_image.tcl > $(BUILD)/gipping_smi/runs_routed_picture.log 2>&1

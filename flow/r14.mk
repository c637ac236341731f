# ============================================================================
# r14.mk
# Release 1.4: the partition with a gated replay SRAM clock, laid out anew,
# and the top laid out again on its views
# ============================================================================

# Release 1.4 gates the partition's replay SRAM clock with its access enable
# (eco/r14/*.patch) and keeps release 1.3's patch of the top. Both patches
# apply to a copy of release 1.1's patched sources. The partition is
# synthesized from the copy and laid out by release 1.0's partition stages
# in $(R14_DIR), which mirrors the layout of $(BUILD); its floorplan keeps
# release 1.0's outline, pins, SRAM place and grid. The top is synthesized
# from the copy, floorplanned as released on the new partition views and
# laid out by release 1.2's stages (flow/release_layout.mk) with release
# 1.4's settings.
R14_DIR       := $(BUILD)/r14
R14_SRC       := $(R14_DIR)/src
R14_TOP       := $(R14_DIR)/gipping_smi
R14_PORT      := $(R14_DIR)/smi_port
R14_TREE      := $(R14_TOP)/tree
R14_RELEASE   := 1.4
R14_NAME      := r14
R14_OVERLAY   := flow/gipping_smi_r14/settings.tcl
R14_FLOORPLAN := $(R14_TOP)/floorplan.odb
R14_PATCHES   := $(R13_PATCHES) $(sort $(wildcard eco/r14/*.patch))
R14_PORT_FILES := $(patsubst rtl/%,$(R14_SRC)/rtl/%,$(smi_port_FILES))
R14_TOP_FILES := $(patsubst rtl/%,$(R14_SRC)/rtl/%,$(gipping_smi_FILES))
R14_GOALS     := flow/gipping_smi_r14/goals.txt
R14_GOAL_FIGURES := $(R14_DIR)/checks/clocks.txt $(R14_DIR)/checks/own_power.txt
R14_HANDOFF   := $(BUILD)/handoff_1.4
R14_DOCS_COMMIT := 811cd3e
R14_PORT_DIR  := $(R14_PORT)
R14_VIEWS     := $(R14_PORT)/views
R14_PORT_IN   := $(R14_VIEWS)/smi_port.lef $(R14_VIEWS)/smi_port_SS.lib $(R14_VIEWS)/smi_port_FF.lib

.PHONY: r14-rtl r14-synth r14-smi_port r14-floorplan
r14-rtl: $(R14_SRC)/done
r14-synth: $(R14_PORT)/synth.v $(R14_TOP)/synth.v
r14-smi_port: $(R14_VIEWS)/final_SS.done
r14-floorplan: $(R14_FLOORPLAN)

# ----------------------------------------------------------------------------
# Patched RTL and bench, and synthesis of both levels
# ----------------------------------------------------------------------------
# Release 1.1's patched sources, bench included, with release 1.3's and
# release 1.4's patches
R14_BASE      := $(ECO_SRC)/rtl $(ECO_SRC)/tb
R14_SRC_STAMP := $(ECO_SRC)/src.inputs
R14_SRC_AFTER := $(ECO_SRC)/done
$(eval $(call patched_sources,R14))
$(eval $(call patched_synth,R14,smi_port,$(R14_PORT),$(R14_PORT_FILES)))
$(eval $(call patched_synth,R14,gipping_smi,$(R14_TOP),$(R14_TOP_FILES)))

# ----------------------------------------------------------------------------
# Partition layout by release 1.0's stages
# ----------------------------------------------------------------------------
# The flow's partition rules run with BUILD=$(R14_DIR), so that they lay out
# $(R14_PORT) from the synthesis above (marked as made) with release 1.0's
# scripts and settings, and release 1.4's own partition settings last. The
# floorplan takes release 1.0's pins from its DEF.
# Each stage is redone only when its inputs' content changes.
R14_PORT_MAKE = RELEASED_PINS=$(abspath $(PORT_DIR)/floorplan.def) PORT_RELEASE_SETTINGS=flow/smi_port_r14/settings.tcl \
    $(MAKE) --no-print-directory BUILD=$(R14_DIR) -o $(R14_PORT)/synth.v

R14_PORT_STAGES := global-smi_port place-smi_port views-smi_port

.PHONY: $(addprefix r14-,$(R14_PORT_STAGES))
$(addprefix r14-,$(R14_PORT_STAGES)): r14-%: $(R14_PORT)/synth.v $(PORT_DIR)/floorplan.odb
	$(R14_PORT_MAKE) $*

$(R14_PORT)/final.odb $(R14_PORT)/final.gds $(R14_PORT_IN) $(foreach c,$(PORT_CORNERS),$(R14_VIEWS)/final_$(c).done): \
        r14-views-smi_port ;

# The partition's pins, outline and SRAM place equal release 1.0's: the
# floorplans' PINS, DIEAREA and SRAM placement lines, and the LEF pins of
# the routed views against release 1.1's
.PHONY: check-r14-pins
check-r14-pins: $(R14_PORT)/final.odb
	@python3 scripts/compare_pins.py --def $(PORT_DIR)/floorplan.def $(R14_PORT)/floorplan.def \
	    --lef $(ECO_VIEWS)/smi_port.lef $(R14_VIEWS)/smi_port.lef

# Equivalence of the partition's netlist after global placement, which CI
# runs, and of the routed one, against the patched RTL
.PHONY: r14-equivalence-global-smi_port r14-equivalence-smi_port
r14-equivalence-global-smi_port: r14-global-smi_port
	$(R14_PORT_MAKE) smi_port_FILES="$(R14_PORT_FILES)" equivalence-smi_port

r14-equivalence-smi_port: r14-equivalence-global-smi_port $(R14_PORT)/final.odb
	$(R14_PORT_MAKE) smi_port_FILES="$(R14_PORT_FILES)" equivalence-final-smi_port

# ----------------------------------------------------------------------------
# Top: floorplan as released, release 1.2's stages, checks, goals, hand-off
# ----------------------------------------------------------------------------
$(eval $(call release_floorplan,R14))
$(eval $(call release_layout,R14))
$(eval $(call release_checks,R14))

# Release 1.4's hand-off, with the documents of its release
.PHONY: handoff-1.4
handoff-1.4: r14-handoff

# The pin check's failing case: the partition's cclk pin moved by one track
.PHONY: test-check-r14-pins
test-check-r14-pins: $(R14_PORT)/final.odb
	@mkdir -p $(R14_DIR)/checks
	@sed '/- cclk + NET cclk/,/;/ s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /' \
	    $(R14_PORT)/floorplan.def > $(R14_DIR)/checks/case_pins.def
	@python3 scripts/compare_pins.py --def $(PORT_DIR)/floorplan.def $(R14_DIR)/checks/case_pins.def \
	    --lef $(ECO_VIEWS)/smi_port.lef $(R14_VIEWS)/smi_port.lef > $(R14_DIR)/checks/case_pins.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_pins)' $(R14_DIR)/checks/case_pins.log; \
	test $$status -ne 0 && grep -q '^FAIL  floorplan pins: cclk differs' $(R14_DIR)/checks/case_pins.log || \
	    { echo "case pins: the check did not fail"; exit 1; }
	@echo "case pins: failed as expected"

# Picture of the routed partition committed under runs/, beside the top's
.PHONY: r14-port-picture
r14-runs-pictures: r14-port-picture
r14-port-picture: $(R14_PORT)/final.odb
	PICTURE_STEM=$(R14_PORT)/final PICTURE_MACROS="$(smi_port_MACROS)" PICTURE_OUT=runs/smi_port_r14_routed.png \
	    $(PICTURE) flow/common/picture.tcl > $(R14_PORT)/runs_picture.log 2>&1

# The top's own cells' power, from the instance table of the top's sign-off,
# for the release goal; without that table the goal fails
r14-goals: $(R14_DIR)/checks/own_power.txt
$(R14_DIR)/checks/own_power.txt: FORCE
	@mkdir -p $(@D)
	@python3 scripts/own_cell_power.py $(BUILD)/signoff/gipping_smi-r14/power/instances.tsv --level gipping_smi \
	    --macro fakeram_256x64 --macro smi_port > $@.new && mv $@.new $@

# The figure's failing case: a table with a line that is not understood
.PHONY: test-own-cell-power
test-own-cell-power:
	@mkdir -p $(R14_DIR)/checks
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_bank0\tfakeram_256x64\t0\t0\t0\t0.001\nbroken line\n' \
	    > $(R14_DIR)/checks/case_own_power.tsv
	@if python3 scripts/own_cell_power.py $(R14_DIR)/checks/case_own_power.tsv --level gipping_smi \
	    --macro fakeram_256x64 > /dev/null 2>&1; then echo "case own power: the figure did not fail"; exit 1; fi
	@echo "case own power: failed as expected"

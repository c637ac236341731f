# ============================================================================
# r13.mk
# Release 1.3: the top level with gated counter SRAM clocks
# ============================================================================

# Release 1.3 gates each counter SRAM's clock with its access enable. The
# change is a patch (eco/r13/*.patch) to a copy of release 1.1's patched RTL,
# so that releases 1.0 to 1.2 still build from their own sources. The top is
# synthesized again from the copy and floorplanned by the released floorplan
# script, which gives release 1.2's outline, pins, partitions, SRAM places
# and grid, with release 1.1's partition views. Release 1.2's stages
# (flow/release_layout.mk) then lay it out in $(R13_DIR), which mirrors the
# layout of $(BUILD).
R13_DIR       := $(BUILD)/r13
R13_SRC       := $(R13_DIR)/src
R13_TOP       := $(R13_DIR)/gipping_smi
R13_PORT      := $(R13_DIR)/smi_port
R13_TREE      := $(R13_TOP)/tree
R13_RELEASE   := 1.3
R13_NAME      := r13
R13_OVERLAY   := flow/gipping_smi_r13/settings.tcl
R13_FLOORPLAN := $(R13_TOP)/floorplan.odb
R13_PATCHES   := $(sort $(wildcard eco/r13/*.patch))
R13_TOP_FILES := $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(gipping_smi_FILES))
R13_GOALS     := flow/gipping_smi_r13/goals.txt
R13_HANDOFF   := $(BUILD)/handoff_1.3
R13_DOCS_COMMIT := 97bb0f3
R13_PORT_DIR  := $(ECO_PORT_DIR)
R13_VIEWS     := $(ECO_VIEWS)
R13_PORT_IN   := $(R12_PORT_IN)

.PHONY: r13-rtl r13-synth r13-floorplan
r13-rtl: $(R13_SRC)/done
r13-synth: $(R13_TOP)/synth.v
r13-floorplan: $(R13_FLOORPLAN)

# ----------------------------------------------------------------------------
# Patched RTL and bench, and synthesis of the patched top
# ----------------------------------------------------------------------------
# Release 1.1's patched sources, bench included, with release 1.3's patch
R13_BASE      := $(ECO_SRC)/rtl $(ECO_SRC)/tb
R13_SRC_STAMP := $(ECO_SRC)/src.inputs
R13_SRC_AFTER := $(ECO_SRC)/done
$(eval $(call patched_sources,R13))
$(eval $(call patched_synth,R13,gipping_smi,$(R13_TOP),$(R13_TOP_FILES)))

# ----------------------------------------------------------------------------
# Floorplan, as released, on the patched netlist
# ----------------------------------------------------------------------------
$(eval $(call release_floorplan,R13))

# ----------------------------------------------------------------------------
# Release 1.2's stages, checks, goals and hand-off
# ----------------------------------------------------------------------------
$(eval $(call release_layout,R13))
$(eval $(call release_checks,R13))

# Release 1.3's hand-off goes to $(BUILD)/handoff_1.3; make handoff builds
# the current release's.
.PHONY: handoff-1.3
handoff-1.3: r13-handoff

# ----------------------------------------------------------------------------
# Timing at the SRAM clock gates
# ----------------------------------------------------------------------------
# Worst hold at FF and setup at SS into the gates' enables and the SRAM pins,
# on the finish stage's extraction (design review H1 and H3)
.PHONY: r13-gate-timing
r13-gate-timing: $(R13_TOP)/final.odb
	@mkdir -p $(R13_DIR)/checks
	@for corner in FF SS; do \
	    LEVEL_DIR=$(R13_TOP) PORT_VIEWS=$(ECO_VIEWS) TIMING_CORNER=$$corner \
	        $(TIMER) scripts/sram_gate_timing.tcl > $(R13_DIR)/checks/sram_gate_timing_$$corner.log 2>&1 || \
	        { tail -n 5 $(R13_DIR)/checks/sram_gate_timing_$$corner.log; exit 1; }; \
	    grep '^gates' $(R13_DIR)/checks/sram_gate_timing_$$corner.log; \
	done

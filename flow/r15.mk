# ============================================================================
# r15.mk
# Release 1.5: LINK_INIT credit fix, both levels laid out again
# ============================================================================

# Release 1.5 takes the credit field of every frame sent in SEND_INIT and
# SEEN_INIT as 0 (eco/r15/*.patch) on top of release 1.4's patches, and adds
# the restart run to the bench. The partition is synthesized from the
# patched copy and laid out by release 1.0's stages with release 1.4's
# partition settings, on release 1.0's outline, pins, SRAM place and grid.
# The top is synthesized, floorplanned on the new views and laid out by
# release 1.2's stages with release 1.4's top settings.
R15_DIR       := $(BUILD)/r15
R15_SRC       := $(R15_DIR)/src
R15_TOP       := $(R15_DIR)/gipping_smi
R15_PORT      := $(R15_DIR)/smi_port
R15_TREE      := $(R15_TOP)/tree
R15_RELEASE   := 1.5
R15_NAME      := r15
R15_OVERLAY   := flow/gipping_smi_r14/settings.tcl
R15_ECO_OVERLAY := flow/gipping_smi_r15/eco_settings.tcl
R15_FLOORPLAN := $(R15_TOP)/floorplan.odb
R15_PATCHES   := $(R14_PATCHES) $(sort $(wildcard eco/r15/*.patch))
R15_PORT_FILES := $(patsubst rtl/%,$(R15_SRC)/rtl/%,$(smi_port_FILES))
R15_TOP_FILES := $(patsubst rtl/%,$(R15_SRC)/rtl/%,$(gipping_smi_FILES))
R15_GOALS     := flow/gipping_smi_r14/goals.txt
R15_GOAL_FIGURES := $(R15_DIR)/checks/clocks.txt $(R15_DIR)/checks/own_power.txt
R15_HANDOFF   := $(HANDOFF_DIR)
R15_PORT_DIR  := $(R15_PORT)
R15_VIEWS     := $(R15_PORT)/views
R15_PORT_IN   := $(R15_VIEWS)/smi_port.lef $(R15_VIEWS)/smi_port_SS.lib $(R15_VIEWS)/smi_port_FF.lib
R15_PORT_SETTINGS := flow/smi_port_r14/settings.tcl
R15_PORT_ECO  := flow/smi_port_r15/eco_settings.tcl
R15_EXTRA_CHECKS := r15-check-floorplan-routed

.PHONY: r15-rtl r15-synth r15-smi_port r15-floorplan
r15-rtl: $(R15_SRC)/done
r15-synth: $(R15_PORT)/synth.v $(R15_TOP)/synth.v
r15-smi_port: $(R15_VIEWS)/final_SS.done
r15-floorplan: $(R15_FLOORPLAN)

# ----------------------------------------------------------------------------
# Patched RTL and bench, and synthesis of both levels
# ----------------------------------------------------------------------------
R15_BASE      := $(ECO_SRC)/rtl $(ECO_SRC)/tb
R15_SRC_STAMP := $(ECO_SRC)/src.inputs
R15_SRC_AFTER := $(ECO_SRC)/done
$(eval $(call patched_sources,R15))
$(eval $(call patched_synth,R15,smi_port,$(R15_PORT),$(R15_PORT_FILES)))
$(eval $(call patched_synth,R15,gipping_smi,$(R15_TOP),$(R15_TOP_FILES)))

# ----------------------------------------------------------------------------
# Partition layout by release 1.0's stages
# ----------------------------------------------------------------------------
# The flow's partition rules run with BUILD=$(R15_DIR) on the synthesis
# above (marked as made), with release 1.4's partition settings last. The
# floorplan takes release 1.0's pins from its DEF.
R15_PORT_MAKE = RELEASED_PINS=$(abspath $(PORT_DIR)/floorplan.def) PORT_RELEASE_SETTINGS=$(R15_PORT_SETTINGS) \
    PORT_ECO_SETTINGS=$(R15_PORT_ECO) \
    $(MAKE) --no-print-directory BUILD=$(R15_DIR) -o $(R15_PORT)/synth.v

R15_PORT_STAGES := global-smi_port place-smi_port views-smi_port

.PHONY: $(addprefix r15-,$(R15_PORT_STAGES))
$(addprefix r15-,$(R15_PORT_STAGES)): r15-%: $(R15_PORT)/synth.v $(PORT_DIR)/floorplan.odb
	$(R15_PORT_MAKE) $*

$(R15_PORT)/final.odb $(R15_PORT)/final.gds $(R15_PORT_IN) $(foreach c,$(PORT_CORNERS),$(R15_VIEWS)/final_$(c).done): \
        r15-views-smi_port ;

# The partition's pins, outline and SRAM place equal release 1.0's: the
# floorplans' PINS, DIEAREA and SRAM placement lines, and the LEF pins of
# the routed views
.PHONY: check-r15-pins
check-r15-pins: $(R15_PORT)/final.odb $(PORT_VIEWS)/final_SS.done
	@python3 scripts/compare_pins.py --def $(PORT_DIR)/floorplan.def $(R15_PORT)/floorplan.def \
	    --lef $(PORT_VIEWS)/smi_port.lef $(R15_VIEWS)/smi_port.lef

# Equivalence of the partition's netlist after global placement, which CI
# runs, and of the routed one, against the patched RTL
.PHONY: r15-equivalence-global-smi_port r15-equivalence-smi_port
r15-equivalence-global-smi_port: r15-global-smi_port
	$(R15_PORT_MAKE) smi_port_FILES="$(R15_PORT_FILES)" equivalence-smi_port

r15-equivalence-smi_port: r15-equivalence-global-smi_port $(R15_PORT)/final.odb
	$(R15_PORT_MAKE) smi_port_FILES="$(R15_PORT_FILES)" equivalence-final-smi_port

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the partition
# ----------------------------------------------------------------------------
# CI holds the floorplan and the placed partition to them, and the release
# checks the routed partition, whose chains the tree stage stitches again.
.PHONY: r15-check-floorplan r15-test-check-floorplan r15-check-floorplan-routed
r15-check-floorplan: r15-place-smi_port
	$(R15_PORT_MAKE) check-floorplan-smi_port

r15-test-check-floorplan: r15-place-smi_port
	$(R15_PORT_MAKE) test-check-floorplan

r15-check-floorplan-routed: $(R15_PORT)/final.odb
	@mkdir -p $(R15_DIR)/checks
	LEVEL=smi_port STAGE=routed DB=$(R15_PORT)/final.odb PORT_RELEASE_SETTINGS=$(R15_PORT_SETTINGS) \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(R15_DIR)/checks/check_floorplan_routed.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|info|check_floorplan)' $(R15_DIR)/checks/check_floorplan_routed.log; \
	grep -qE '^check_floorplan: (all passed|[0-9]+ FAILED)$$' $(R15_DIR)/checks/check_floorplan_routed.log || \
	    { echo "FAIL  check_floorplan ended before its verdict"; exit 1; }; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Top: floorplan as released, release 1.2's stages, checks, goals, hand-off
# ----------------------------------------------------------------------------
$(eval $(call release_floorplan,R15))
$(eval $(call release_layout,R15))
$(eval $(call release_checks,R15))

# make handoff builds release 1.5's hand-off in $(BUILD)/handoff
.PHONY: handoff
handoff: r15-handoff

# The pin check's failing case: the partition's cclk pin moved by one track
.PHONY: test-check-r15-pins
test-check-r15-pins: $(R15_PORT)/final.odb $(PORT_VIEWS)/final_SS.done
	@mkdir -p $(R15_DIR)/checks
	@sed '/- cclk + NET cclk/,/;/ s/PLACED ( \([0-9]*\) /PLACED ( 1\1 /' \
	    $(R15_PORT)/floorplan.def > $(R15_DIR)/checks/case_pins.def
	@python3 scripts/compare_pins.py --def $(PORT_DIR)/floorplan.def $(R15_DIR)/checks/case_pins.def \
	    --lef $(PORT_VIEWS)/smi_port.lef $(R15_VIEWS)/smi_port.lef > $(R15_DIR)/checks/case_pins.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_pins)' $(R15_DIR)/checks/case_pins.log; \
	test $$status -ne 0 && grep -q '^FAIL  floorplan pins: cclk differs' $(R15_DIR)/checks/case_pins.log || \
	    { echo "case pins: the check did not fail"; exit 1; }
	@echo "case pins: failed as expected"

# Picture of the routed partition committed under runs/, beside the top's
.PHONY: r15-port-picture
r15-runs-pictures: r15-port-picture
r15-port-picture: $(R15_PORT)/final.odb
	PICTURE_STEM=$(R15_PORT)/final PICTURE_MACROS="$(smi_port_MACROS)" PICTURE_OUT=runs/smi_port_r15_routed.png \
	    $(PICTURE) flow/common/picture.tcl > $(R15_PORT)/runs_picture.log 2>&1

# The top's own cells' power, from the instance table of the top's sign-off,
# for the release goal; without that table the goal fails
r15-goals: $(R15_DIR)/checks/own_power.txt
$(R15_DIR)/checks/own_power.txt: FORCE
	@mkdir -p $(@D)
	@python3 scripts/own_cell_power.py $(BUILD)/signoff/gipping_smi-r15/power/instances.tsv --level gipping_smi \
	    --macro fakeram_256x64 --macro smi_port > $@.new && mv $@.new $@

# ----------------------------------------------------------------------------
# Bench of the release in Verilator
# ----------------------------------------------------------------------------
# The sign-off list of the partition's design file, the full-size lane runs,
# and the restart run's failing case: the same bench on the release's RTL
# with the credit fix taken out, where the run must fail on the credit field
# of a LINK_INIT.
R15_BENCH_OUT := $(R15_DIR)/bench
R15_BENCH_SIM := $(R15_BENCH_OUT)/verilator/V$(BENCH_TOP)
R15_UNFIXED   := $(R15_BENCH_OUT)/unfixed
R15_RESTART_FAULT := LINK_INIT [0-9]+ at .* carries credit count [1-9]

# $(call r15_bench_build,SOURCE FOLDER,OUTPUT FOLDER)
define r15_bench_build
	@mkdir -p $(2)
	@test -f $(BENCH_CELLS) || { echo "bench: kit cell models not found at $(BENCH_CELLS)"; exit 1; }
	@printf '%s\n' $(1)/tb/gipping_smi_tb.sv $(patsubst rtl/%,$(1)/rtl/%,$(gipping_smi_FILES)) \
	    $(wildcard rtl/models/*.v) $(BENCH_CELLS) > $(2)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    --top-module $(BENCH_TOP) -I$(1)/tb --Mdir $(2)/verilator \
	    -f $(2)/files.f > $(2)/verilator.log 2>&1 \
	    || { tail -20 $(2)/verilator.log; exit 1; }
endef

$(R15_BENCH_SIM): $(R15_SRC)/done
	$(call r15_bench_build,$(R15_SRC),$(R15_BENCH_OUT))

.PHONY: r15-bench r15-bench-lane-search r15-bench-lane-payload r15-test-link-restart
r15-bench: $(R15_BENCH_SIM)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/smi_port_r15.json"))["bench"]["plusargs"]))' \
	    > $(R15_BENCH_OUT)/signoff.runs
	scripts/bench_runs.sh $(R15_BENCH_SIM) $(R15_BENCH_OUT)/signoff $(BENCH_PERIOD) $(R15_BENCH_OUT)/signoff.runs

r15-bench-lane-search: $(R15_BENCH_SIM)
	scripts/bench_runs.sh $(R15_BENCH_SIM) $(R15_BENCH_OUT)/lane_search $(BENCH_PERIOD) eco/lane_search.runs

r15-bench-lane-payload: $(R15_BENCH_SIM)
	scripts/bench_runs.sh $(R15_BENCH_SIM) $(R15_BENCH_OUT)/lane_payload $(BENCH_PERIOD) eco/lane_payload.runs

$(R15_UNFIXED)/done: $(R15_SRC)/done
	@rm -rf $(R15_UNFIXED)/src && mkdir -p $(R15_UNFIXED)/src && cp -r $(R15_SRC)/rtl $(R15_SRC)/tb $(R15_UNFIXED)/src/
	@patch -s -R -d $(R15_UNFIXED)/src -p1 --no-backup-if-mismatch < eco/r15/rtl_link_init_credit.patch
	$(call r15_bench_build,$(R15_UNFIXED)/src,$(R15_UNFIXED))
	@touch $@

r15-test-link-restart: $(R15_UNFIXED)/done
	@$(R15_UNFIXED)/verilator/V$(BENCH_TOP) +test=link_restart +period_ns=$(BENCH_PERIOD) > $(R15_UNFIXED)/run.log 2>&1; \
	grep -m 3 'credit' $(R15_UNFIXED)/run.log; \
	if [ "$$(grep -v '^- ' $(R15_UNFIXED)/run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "case link_restart: the run passed without the credit fix"; exit 1; fi; \
	grep -qE "$(R15_RESTART_FAULT)" $(R15_UNFIXED)/run.log || \
	    { echo "case link_restart: no line reports the LINK_INIT credit field"; exit 1; }
	@echo "case link_restart: failed as expected without the credit fix"

# The init command assertion's failing case on release 1.5's sources: the
# command register raised in the cycle that loads a bank request
R15_INIT_CASE := $(R15_BENCH_OUT)/init_command

.PHONY: r15-test-init-command
r15-test-init-command: $(R15_SRC)/done
	@rm -rf $(R15_INIT_CASE)/src && mkdir -p $(R15_INIT_CASE)/src && cp -r $(R15_SRC)/rtl $(R15_SRC)/tb $(R15_INIT_CASE)/src/
	@python3 tests/cases/init_command/raise_at_load.py $(R15_SRC)/rtl/core_regs.v $(R15_INIT_CASE)/src/rtl/core_regs.v
	$(call r15_bench_build,$(R15_INIT_CASE)/src,$(R15_INIT_CASE))
	@$(R15_INIT_CASE)/verilator/V$(BENCH_TOP) +test=registers +period_ns=$(BENCH_PERIOD) > $(R15_INIT_CASE)/run.log 2>&1; \
	while read -r pattern; do \
	    grep -qF -e "$$pattern" $(R15_INIT_CASE)/run.log || { echo "case init_command: no line has '$$pattern'"; exit 1; }; \
	done < tests/cases/init_command/expected.txt
	@echo "case init_command: failed as expected on the patched core_regs"

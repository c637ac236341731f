# ============================================================================
# eco.mk
# Release 1.1 functional patch of the routed partition
# ============================================================================

# Release 1.0 is built as before in $(BUILD)/smi_port and $(BUILD)/gipping_smi.
# The patch works on copies in $(ECO_DIR), which mirrors that layout, so that
# the checks and the hand-off run on it with BUILD=$(ECO_DIR).
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PORT_DIR := $(ECO_DIR)/smi_port
ECO_TOP_DIR  := $(ECO_DIR)/gipping_smi
ECO_VIEWS    := $(ECO_PORT_DIR)/views
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RELEASE  := 1.1

include flow/patched_release.mk

# Every register and clock gate of the patched unit gets its cone anew, also
# where random patterns see no difference.
ECO_REBUILD  := flop:u_align.* clock_gate:u_align.*

ECO_PORT_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(smi_port_FILES))
ECO_TOP_FILES  := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(gipping_smi_FILES))
ECO_LIBS       := $(SLOW_CELL_LIBS) $(LIB_DIR)/fakeram7_128x64.lib
ECO_COMPARE     = python3 flow/eco/eco_patch.py $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
                  --twin DFFHQNx1=SDFHx1 --twin DFFHQNx2=SDFHx2 --twin DFFHQNx3=SDFHx3

.PHONY: eco eco-rtl eco-synth eco-smi_port eco-views eco-gipping_smi
eco: eco-views eco-gipping_smi
eco-rtl: $(ECO_SRC)/done
eco-synth: $(ECO_PORT_DIR)/synth.v
eco-smi_port: $(ECO_PORT_DIR)/final.odb
eco-views: $(foreach c,$(PORT_CORNERS),$(ECO_VIEWS)/final_$(c).done)
eco-gipping_smi: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/final_timing_SS.rpt

# ----------------------------------------------------------------------------
# Patched RTL and bench, and synthesis of the patched partition
# ----------------------------------------------------------------------------
ECO_NAME       := eco
ECO_BASE       := rtl tb
ECO_SRC_STAMP  := $(sort $(wildcard rtl/*.v rtl/models/*.v tb/*))
ECO_SRC_AFTER  :=
$(eval $(call patched_sources,ECO))
$(eval $(call patched_synth,ECO,smi_port,$(ECO_PORT_DIR),$(ECO_PORT_FILES)))

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The routed database of release 1.0 against the patched netlist
$(ECO_PORT_DIR)/edits.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/final.odb $(ECO_PORT_DIR)/synth.v flow/eco/eco_patch.py flow/eco/eco_dump.tcl \
	    flow/common/platform.tcl)

$(ECO_PORT_DIR)/edits.inputs: $(PORT_DIR)/final.odb $(ECO_PORT_DIR)/synth.v

$(ECO_PORT_DIR)/edits.tcl: $(ECO_PORT_DIR)/edits.inputs
	ECO_DB=$(PORT_DIR)/final.odb ECO_DUMP=$(ECO_PORT_DIR)/start.dump \
	    $(call run_layout,flow/eco/eco_dump.tcl,$(ECO_PORT_DIR)/start_dump.log) || \
	    { tail -n 20 $(ECO_PORT_DIR)/start_dump.log; exit 1; }
	$(ECO_COMPARE) --old $(ECO_PORT_DIR)/start.dump --new $(ECO_PORT_DIR)/synth.v \
	    $(foreach sink,$(ECO_REBUILD),--rebuild '$(sink)') --edits $@ --report $(ECO_PORT_DIR)/edits.rpt

# ----------------------------------------------------------------------------
# Patch, placement, repair and routing
# ----------------------------------------------------------------------------
# The patched database is simulated against the patched netlist once more,
# and any sink that still differs stops the stage.
$(ECO_PORT_DIR)/route.inputs: FORCE
	@$(call stamp,$(PORT_DIR)/final.odb $(ECO_PORT_DIR)/edits.tcl flow/eco/eco.tcl tools/eco_hooks.tcl $(PORT_LATE) $(PORT_SDC))

$(ECO_PORT_DIR)/route.inputs: $(ECO_PORT_DIR)/edits.tcl

$(ECO_PORT_DIR)/route.odb: $(ECO_PORT_DIR)/route.inputs
	LEVEL_DIR=$(ECO_PORT_DIR) ECO_START=$(PORT_DIR)/final.odb ECO_EDITS=$(ECO_PORT_DIR)/edits.tcl \
	    $(call run_layout,flow/eco/eco.tcl,$(ECO_PORT_DIR)/eco.log) || \
	    { tail -n 20 $(ECO_PORT_DIR)/eco.log; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO_PORT_DIR)/eco.log
	ECO_DB=$@ ECO_DUMP=$(ECO_PORT_DIR)/route.dump \
	    $(call run_layout,flow/eco/eco_dump.tcl,$(ECO_PORT_DIR)/route_dump.log) || \
	    { tail -n 20 $(ECO_PORT_DIR)/route_dump.log; rm -f $@; exit 1; }
	$(ECO_COMPARE) --old $(ECO_PORT_DIR)/route.dump --new $(ECO_PORT_DIR)/synth.v --expect-equal \
	    --edits $(ECO_PORT_DIR)/route_left.tcl --report $(ECO_PORT_DIR)/route_compare.rpt || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Final database, layout, chains and views
# ----------------------------------------------------------------------------
$(ECO_PORT_DIR)/final.inputs: FORCE
	@$(call stamp,$(ECO_PORT_DIR)/route.odb $(PORT_LATE) $(PORT_SDC) flow/smi_port/finish.tcl \
	    flow/common/merge_gds.py flow/eco/eco_chains.tcl)

$(ECO_PORT_DIR)/final.inputs: $(ECO_PORT_DIR)/route.odb

$(ECO_PORT_DIR)/final.odb: $(ECO_PORT_DIR)/final.inputs
	LEVEL_DIR=$(ECO_PORT_DIR) $(call run_layout,flow/smi_port/finish.tcl,$(ECO_PORT_DIR)/finish.log) || \
	    { tail -n 20 $(ECO_PORT_DIR)/finish.log; exit 1; }
	klayout -zz -rd def_file=$(ECO_PORT_DIR)/final.def -rd gds_file=$(ECO_PORT_DIR)/final.gds \
	    -rd macros="$(smi_port_MACROS)" -r flow/common/merge_gds.py > $(ECO_PORT_DIR)/gds.log 2>&1 || \
	    { tail -n 20 $(ECO_PORT_DIR)/gds.log; exit 1; }
	ECO_DB=$@ ECO_CHAINS=$(ECO_PORT_DIR)/scan_chains.txt \
	    $(call run_layout,flow/eco/eco_chains.tcl,$(ECO_PORT_DIR)/chains.log) || \
	    { tail -n 20 $(ECO_PORT_DIR)/chains.log; exit 1; }
	cp -p $(PORT_DIR)/floorplan.odb $(ECO_PORT_DIR)/floorplan.odb
	PICTURE_STEM=$(ECO_PORT_DIR)/final PICTURE_MACROS="$(smi_port_MACROS)" \
	    $(PICTURE) flow/common/picture.tcl > $(ECO_PORT_DIR)/final.picture.log 2>&1

$(ECO_PORT_DIR)/views_final.inputs: FORCE
	@$(call stamp,$(ECO_PORT_DIR)/final.odb $(foreach c,$(PORT_CORNERS),$(ECO_PORT_DIR)/final_$(c).spef) \
	    $(PORT_SCRIPTS) $(PORT_SDC) flow/smi_port/closing.tcl flow/smi_port/views.tcl flow/smi_port/views.sdc)

$(ECO_PORT_DIR)/views_final.inputs: $(ECO_PORT_DIR)/final.odb

$(ECO_VIEWS)/final_%.done: $(ECO_PORT_DIR)/views_final.inputs
	@mkdir -p $(ECO_VIEWS)
	LEVEL_DIR=$(ECO_PORT_DIR) VIEW_STAGE=final VIEW_CORNER=$* \
	    $(call run_layout,flow/smi_port/views.tcl,$(ECO_PORT_DIR)/views_final_$*.log) || \
	    { tail -n 20 $(ECO_PORT_DIR)/views_final_$*.log; exit 1; }
	@echo "final $$(date -u +%FT%TZ)" > $(ECO_VIEWS)/source_$*.txt
	@touch $@

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The released top is copied unchanged and timed with the patched
# partition's views. Its GDS is merged again with the patched partition.
ECO_TOP_KEEP := synth.v floorplan.odb place.odb final.odb final.def final.v scan_chains.txt \
                $(foreach c,SS TT FF,final_$(c).spef) $(foreach c,SS FF,timing_$(c).spef) \
                cell_count.txt

$(ECO_TOP_DIR)/copy.inputs: FORCE
	@$(call stamp,$(addprefix $(TOP_DIR)/,$(ECO_TOP_KEEP)))

$(ECO_TOP_DIR)/copy.inputs: $(TOP_DIR)/final.odb

$(ECO_TOP_DIR)/copied: $(ECO_TOP_DIR)/copy.inputs
	@for file in $(ECO_TOP_KEEP); do cp $(TOP_DIR)/$$file $(ECO_TOP_DIR)/$$file || exit 1; done
	@touch $@

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/copied $(ECO_PORT_DIR)/final.odb $(ECO_VIEWS)/final_SS.done flow/top_merge_gds.py
	klayout -zz -rd def_file=$(ECO_TOP_DIR)/final.def -rd gds_file=$@ \
	    -rd macros="$(gipping_smi_MACROS)" -rd port_lef=$(ECO_VIEWS)/smi_port.lef \
	    -rd port_gds=$(ECO_PORT_DIR)/final.gds \
	    -r flow/top_merge_gds.py > $(ECO_TOP_DIR)/gds.log 2>&1 || \
	    { tail -n 20 $(ECO_TOP_DIR)/gds.log; exit 1; }

$(ECO_TOP_DIR)/final_timing_SS.rpt: FLOW_THREADS = $(TOP_THREADS)
$(ECO_TOP_DIR)/final_timing_SS.rpt: $(ECO_TOP_DIR)/copied $(foreach c,$(PORT_CORNERS),$(ECO_VIEWS)/final_$(c).done) \
        flow/top_timing.tcl
	@rm -f $(ECO_TOP_DIR)/final_timing_SS.rpt $(ECO_TOP_DIR)/final_timing_FF.rpt
	$(MAKE) --no-print-directory eco-top-timing

.PHONY: eco-top-timing
eco-top-timing: TOP_DIR := $(ECO_TOP_DIR)
eco-top-timing: TOP_VIEWS := $(ECO_VIEWS)
eco-top-timing:
	$(top_timing)

# ----------------------------------------------------------------------------
# Checks and hand-off of the patched tile
# ----------------------------------------------------------------------------
# The flow's own rules would rebuild the released stages in the copy, so
# its final databases are marked as made.
ECO_MADE := -o $(ECO_PORT_DIR)/final.odb -o $(ECO_TOP_DIR)/final.odb

.PHONY: eco-checks eco-handoff check-eco-area
eco-checks: eco
	@status=0; \
	$(MAKE) --no-print-directory checks BUILD=$(ECO_DIR) \
	    RESET_FILES="$(ECO_TOP_FILES) $(wildcard rtl/models/*.v) scripts/clock_gate_cells.v" || status=1; \
	echo "=== check-eco-area"; $(MAKE) --no-print-directory check-eco-area || status=1; \
	echo "=== check-eco-top"; $(MAKE) --no-print-directory check-eco-top || status=1; \
	exit $$status

# The top of release 1.1 is release 1.0's, file for file
.PHONY: check-eco-top
check-eco-top:
	@failed=0; for file in final.def final.v $(foreach c,SS TT FF,final_$(c).spef); do \
	    if cmp -s $(TOP_DIR)/$$file $(ECO_TOP_DIR)/$$file; then echo "PASS  gipping_smi: $$file equals release 1.0's"; \
	    else echo "FAIL  gipping_smi: $(ECO_TOP_DIR)/$$file differs from $(TOP_DIR)/$$file"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check_eco_top: all passed"; else echo "check_eco_top: $$failed FAILED"; exit 1; fi

# The starting utilization is the frozen floorplan's, which check-utilization
# reports. This gives the area that the patch adds and the final density of
# the routed partition beside it.
check-eco-area: FLOW_THREADS = $(CHECK_THREADS)
check-eco-area:
	@mkdir -p $(ECO_DIR)/checks
	@LEVEL=smi_port DB=$(PORT_DIR)/final.odb $(LAYOUT) scripts/eco_area.tcl > $(ECO_DIR)/checks/eco_area_start.log 2>&1; \
	LEVEL=smi_port DB=$(ECO_PORT_DIR)/final.odb $(LAYOUT) scripts/eco_area.tcl > $(ECO_DIR)/checks/eco_area_final.log 2>&1; \
	python3 scripts/eco_area.py $(ECO_DIR)/checks/eco_area_start.log $(ECO_DIR)/checks/eco_area_final.log \
	    $(ECO_DIR)/checks/eco_area.txt

# Release 1.1's hand-off goes to $(BUILD)/handoff_1.1 and release 1.0's to
# $(BUILD)/handoff_1.0. make handoff gives release 1.2's (flow/r12.mk).
.PHONY: handoff-1.1 handoff-1.0
handoff-1.1: eco-handoff

eco-handoff: eco
	$(MAKE) --no-print-directory handoff-release $(ECO_MADE) BUILD=$(ECO_DIR) HANDOFF_DIR=$(BUILD)/handoff_1.1 \
	    HANDOFF_RELEASE=$(ECO_RELEASE) HANDOFF_DOCS_COMMIT=3459d78

handoff-1.0:
	$(MAKE) --no-print-directory handoff-release HANDOFF_DIR=$(BUILD)/handoff_1.0 HANDOFF_DOCS_COMMIT=feba352

# ----------------------------------------------------------------------------
# Bench of the patched tile
# ----------------------------------------------------------------------------
# The patched RTL and bench in Verilator, as sign-off builds them: the
# sign-off list of designs/smi_port_eco.json, the full-size lane runs with
# ppm_fast over six seeds (eco/lane_search.runs), the marker payload runs
# that stay open (eco/lane_payload.runs), and the init command's failing case.
ECO_BENCH_OUT := $(ECO_DIR)/bench
ECO_BENCH_SIM := $(ECO_BENCH_OUT)/verilator/V$(BENCH_TOP)
ECO_INIT_CASE := $(ECO_BENCH_OUT)/init_command

$(ECO_BENCH_OUT)/files.f: $(ECO_SRC)/done
	@mkdir -p $(@D)
	@test -f $(BENCH_CELLS) || { echo "bench: kit cell models not found at $(BENCH_CELLS)"; exit 1; }
	@printf '%s\n' $(ECO_SRC)/tb/gipping_smi_tb.sv $(ECO_TOP_FILES) $(wildcard rtl/models/*.v) $(BENCH_CELLS) > $@

$(ECO_BENCH_SIM): $(ECO_BENCH_OUT)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    --top-module $(BENCH_TOP) -I$(ECO_SRC)/tb --Mdir $(ECO_BENCH_OUT)/verilator \
	    -f $< > $(ECO_BENCH_OUT)/verilator.log 2>&1 \
	    || { tail -20 $(ECO_BENCH_OUT)/verilator.log; exit 1; }

.PHONY: eco-bench eco-bench-lane-search eco-bench-lane-payload eco-test-init-command
eco-bench: $(ECO_BENCH_SIM)
	@python3 -c 'import json; print("\n".join(json.load(open("designs/smi_port_eco.json"))["bench"]["plusargs"]))' \
	    > $(ECO_BENCH_OUT)/signoff.runs
	scripts/bench_runs.sh $(ECO_BENCH_SIM) $(ECO_BENCH_OUT)/signoff $(BENCH_PERIOD) $(ECO_BENCH_OUT)/signoff.runs

eco-bench-lane-search: $(ECO_BENCH_SIM)
	scripts/bench_runs.sh $(ECO_BENCH_SIM) $(ECO_BENCH_OUT)/lane_search $(BENCH_PERIOD) eco/lane_search.runs

eco-bench-lane-payload: $(ECO_BENCH_SIM)
	scripts/bench_runs.sh $(ECO_BENCH_SIM) $(ECO_BENCH_OUT)/lane_payload $(BENCH_PERIOD) eco/lane_payload.runs

eco-test-init-command: $(ECO_BENCH_OUT)/files.f
	@mkdir -p $(ECO_INIT_CASE)
	@python3 tests/cases/init_command/raise_at_load.py $(ECO_SRC)/rtl/core_regs.v $(ECO_INIT_CASE)/core_regs.v
	@sed 's#^$(ECO_SRC)/rtl/core_regs.v$$#$(ECO_INIT_CASE)/core_regs.v#' $< > $(ECO_INIT_CASE)/files.f
	@grep -qx '$(ECO_INIT_CASE)/core_regs.v' $(ECO_INIT_CASE)/files.f || { echo "case init_command: core_regs.v not in the file list"; exit 1; }
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    --top-module $(BENCH_TOP) -I$(ECO_SRC)/tb --Mdir $(ECO_INIT_CASE)/verilator \
	    -f $(ECO_INIT_CASE)/files.f > $(ECO_INIT_CASE)/verilator.log 2>&1 \
	    || { tail -20 $(ECO_INIT_CASE)/verilator.log; exit 1; }
	@$(ECO_INIT_CASE)/verilator/V$(BENCH_TOP) +test=registers +period_ns=$(BENCH_PERIOD) > $(ECO_INIT_CASE)/run.log 2>&1; \
	while read -r pattern; do \
	    grep -qF -e "$$pattern" $(ECO_INIT_CASE)/run.log || { echo "case init_command: no line has '$$pattern'"; exit 1; }; \
	done < tests/cases/init_command/expected.txt
	@echo "case init_command: failed as expected on the patched core_regs"

# The area check's failing case: a limit below the patch's added area
.PHONY: test-check-eco-area
test-check-eco-area:
	@ECO_AREA_LIMIT_PCT=0.5 $(MAKE) --no-print-directory check-eco-area > $(ECO_DIR)/checks/case_eco_area.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_)' $(ECO_DIR)/checks/case_eco_area.log; \
	test $$status -ne 0 && grep -q '^check_eco_area: 1 FAILED' $(ECO_DIR)/checks/case_eco_area.log || \
	    { echo "case eco_area: the check did not fail"; exit 1; }
	@echo "case eco_area: failed as expected"

# ----------------------------------------------------------------------------
# Picture of the patched partition committed under runs/
# ----------------------------------------------------------------------------
# The top's picture is release 1.0's: drawn with the patched views it came
# out the same file, since the views draw the partition as its abstract.
.PHONY: eco-runs-pictures
eco-runs-pictures: eco
	PICTURE_STEM=$(ECO_PORT_DIR)/final PICTURE_MACROS="$(smi_port_MACROS)" PICTURE_OUT=runs/smi_port_eco_routed.png \
	    $(PICTURE) flow/common/picture.tcl > $(ECO_PORT_DIR)/runs_picture.log 2>&1

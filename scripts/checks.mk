# ============================================================================
# checks.mk
# Project checks beyond sign-off, and their failing cases
# ============================================================================

CHECKS_OUT    := $(BUILD)/checks
CHECK_LEVELS  := smi_port gipping_smi
CHECK_THREADS ?= 4

# Latest layout database of a level, as "stage file"
# $(call latest_db,LEVEL)
latest_db = for stage in final route cts place global floorplan; do \
    if [ -f $(BUILD)/$(1)/$$stage.odb ]; then echo "$$stage $(BUILD)/$(1)/$$stage.odb"; break; fi; done

# A run that ends before its verdict line fails, whatever its exit code.
# $(call verdict_seen,LOG,NAME)
verdict_seen = grep -qE '^check_[a-z_]+: (all passed|[0-9]+ FAILED)$$' $(1) || \
    { echo "FAIL  $(2) ended before its verdict ($(1))"; status=1; }

# $(call db_check,SCRIPT,FIGURES) runs a database check on the latest
# database of each level and fails when any level fails.
define db_check
	@mkdir -p $(CHECKS_OUT); rm -f $(2)
	@status=0; for level in $(CHECK_LEVELS); do \
	    set -- $$($(call latest_db,$$level)); \
	    if [ -z "$$1" ]; then echo "FAIL  $$level: no layout database in $(BUILD)/$$level"; status=1; continue; fi; \
	    log=$(CHECKS_OUT)/$$(basename $(1) .tcl)_$$level.log; \
	    LEVEL=$$level STAGE=$$1 DB=$$2 FIGURES=$(2) $(LAYOUT) $(1) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|info|check_)' $$log; \
	    $(call verdict_seen,$$log,$$level); \
	done; exit $$status
endef

CHECK_TARGETS := check-utilization check-hold-buffers check-slvt check-grid-vias check-scan-shift \
                 check-reset-x check-views check-flat-timing check-clocks check-skew-schedule

# Every check, each run to its end
.PHONY: checks
checks:
	@status=0; for target in $(CHECK_TARGETS); do \
	    echo "=== $$target"; $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

.PHONY: check-hold-buffers check-slvt check-utilization check-grid-vias

# ----------------------------------------------------------------------------
# Hold buffers and SLVT share
# ----------------------------------------------------------------------------
check-hold-buffers: FLOW_THREADS = $(CHECK_THREADS)
check-hold-buffers:
	$(call db_check,scripts/check_hold_buffers.tcl,$(CHECKS_OUT)/hold_buffers.txt)

check-slvt: FLOW_THREADS = $(CHECK_THREADS)
check-slvt:
	$(call db_check,scripts/check_slvt.tcl,$(CHECKS_OUT)/slvt.txt)

# ----------------------------------------------------------------------------
# M4 heights of the supply grid
# ----------------------------------------------------------------------------
check-grid-vias: FLOW_THREADS = $(CHECK_THREADS)
check-grid-vias:
	$(call db_check,scripts/check_grid_vias.tcl,$(CHECKS_OUT)/grid_vias.txt)

# ----------------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------------
# Utilization from each level's floorplan, channels from the placed top.
check-utilization: FLOW_THREADS = $(CHECK_THREADS)
check-utilization:
	@mkdir -p $(CHECKS_OUT); rm -f $(CHECKS_OUT)/utilization.txt
	@status=0; for run in "smi_port floorplan floorplan" "gipping_smi floorplan floorplan" "gipping_smi placed place"; do \
	    set -- $$run; log=$(CHECKS_OUT)/check_utilization_$$1_$$2.log; \
	    LEVEL=$$1 STAGE=$$2 DB=$(BUILD)/$$1/$$3.odb FIGURES=$(CHECKS_OUT)/utilization.txt \
	        $(LAYOUT) scripts/check_utilization.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|info|check_)' $$log; \
	    $(call verdict_seen,$$log,$$1 $$2); \
	done; exit $$status

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Cell models come from the slow Liberty of every flavour, which leaves out
# the clock gate, so scripts/clock_gate_cells.v adds it.
SCAN_OUT    := $(CHECKS_OUT)/scan
SCAN_MODELS := $(SCAN_OUT)/cells.v scripts/clock_gate_cells.v $(wildcard rtl/models/*.v)

$(SCAN_OUT)/cells.v: flow/common/platform.tcl
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p '$(foreach lib,$(SLOW_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
	    > $(SCAN_OUT)/cells.log 2>&1 || { tail -n 20 $(SCAN_OUT)/cells.log; rm -f $@; exit 1; }

# Routed netlist of a level, else the placed one
# $(call level_netlist,LEVEL)
level_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/placed.v)

PORT_CHAINS := $(BUILD)/smi_port/scan_chains.txt
PORT_SCAN   := --design designs/smi_port.json --netlist $(call level_netlist,smi_port) --chains $(PORT_CHAINS)
TOP_SCAN    := --design design.json --netlist $(call level_netlist,gipping_smi) \
               --netlist $(call level_netlist,smi_port) --chains $(BUILD)/gipping_smi/scan_chains.txt \
               $(foreach offset,0 12 24 36,--partition-chains $(offset):$(PORT_CHAINS))

# $(call scan_shift,LEVEL,ARGUMENTS,FIGURES)
define scan_shift
	@rm -f $(3); python3 scripts/scan_shift.py prepare $(2) $(foreach model,$(SCAN_MODELS),--model $(model)) \
	    --out $(SCAN_OUT)/$(1)
	@$(call sim_run,$(SCAN_OUT)/$(1)/files.f,scan_shift_tb,$(SCAN_OUT)/$(1)/cache) > $(SCAN_OUT)/$(1)/sim.log 2>&1; \
	python3 scripts/scan_shift.py judge --out $(SCAN_OUT)/$(1) --log $(SCAN_OUT)/$(1)/sim.log --status $$? \
	    $(if $(3),--figures $(3))
endef

.PHONY: check-scan-shift check-scan-shift-smi_port check-scan-shift-gipping_smi
check-scan-shift: check-scan-shift-smi_port check-scan-shift-gipping_smi

check-scan-shift-smi_port: $(SCAN_OUT)/cells.v
	$(call scan_shift,smi_port,$(PORT_SCAN),$(CHECKS_OUT)/scan_shift_smi_port.txt)

check-scan-shift-gipping_smi: $(SCAN_OUT)/cells.v
	$(call scan_shift,gipping_smi,$(TOP_SCAN),$(CHECKS_OUT)/scan_shift_gipping_smi.txt)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
RESET_OUT   := $(CHECKS_OUT)/reset_x
RESET_FILES := $(call json_files,design.json) $(wildcard rtl/models/*.v) scripts/clock_gate_cells.v

# $(call reset_x,FOLDER,RTL FILES,FIGURES)
define reset_x
	@mkdir -p $(1); printf '%s\n' scripts/reset_x_tb.sv $(2) > $(1)/files.f
	@$(call sim_run,$(1)/files.f,reset_x_tb,$(1)/cache) > $(1)/sim.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|info)' $(1)/sim.log; \
	$(if $(3),sed -n 's/^FIGURE //p' $(1)/sim.log | tr . _ > $(3);) \
	if [ $$status -ne 0 ]; then echo "FAIL  simulation exited with $$status ($(1)/sim.log)"; fi; \
	if ! grep -qx 'RESET X DONE' $(1)/sim.log; then echo "FAIL  no report at the end of $(1)/sim.log"; fi; \
	if [ $$status -eq 0 ] && grep -qx 'RESET X DONE' $(1)/sim.log && grep -q '^PASS' $(1)/sim.log && \
	    ! grep -q '^FAIL' $(1)/sim.log; then echo "check_reset_x: all passed"; \
	else echo "check_reset_x: FAILED"; exit 1; fi
endef

.PHONY: check-reset-x
check-reset-x:
	$(call reset_x,$(RESET_OUT),$(RESET_FILES),$(CHECKS_OUT)/reset_x.txt)

# ----------------------------------------------------------------------------
# Flat timing and clock trees
# ----------------------------------------------------------------------------
# Each reads both levels' latest netlists and parasitics in the layout tool's
# timer. The open timer keeps only the last parasitics file that it reads, so
# there the partitions' nets had no wire and their hold looked 40 ps early.
FLAT_TIMER = $(LAYOUT)
check-flat-timing flat-timing-corner check-clocks check-skew-schedule: FLOW_THREADS = $(CHECK_THREADS)
test-check-flat-timing test-check-clocks test-check-skew-schedule: FLOW_THREADS = $(CHECK_THREADS)

# $(call flat_check,SCRIPT,FIGURES)
define flat_check
	@mkdir -p $(CHECKS_OUT); rm -f $(2)
	@BUILD_DIR=$(BUILD) FIGURES=$(2) $(FLAT_TIMER) $(1) > $(CHECKS_OUT)/$$(basename $(1) .tcl).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|info|check_|flat_)' $(CHECKS_OUT)/$$(basename $(1) .tcl).log; \
	if [ $$status -gt 1 ] || ! grep -qE '^(check_clocks|check_skew_schedule|flat_timing): ' $(CHECKS_OUT)/$$(basename $(1) .tcl).log; then \
	    echo "FAIL  $(1) ended with $$status before its verdict"; tail -n 5 $(CHECKS_OUT)/$$(basename $(1) .tcl).log; exit 1; fi; \
	exit $$status
endef

.PHONY: check-flat-timing check-clocks check-skew-schedule
# Each corner is timed in a session of its own.
check-flat-timing:
	@status=0; rm -f $(CHECKS_OUT)/flat_timing.txt; for corner in "ss SS" "ff FF"; do \
	    FLAT_CORNERS="$$corner" $(MAKE) --no-print-directory flat-timing-corner \
	        FLAT_LOG=flat_timing_$${corner%% *} || status=1; \
	done; exit $$status

.PHONY: flat-timing-corner
flat-timing-corner:
	@mkdir -p $(CHECKS_OUT)
	@BUILD_DIR=$(BUILD) FIGURES=$(CHECKS_OUT)/flat_timing.txt $(FLAT_TIMER) scripts/flat_timing.tcl \
	    > $(CHECKS_OUT)/$(FLAT_LOG).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|info|flat_)' $(CHECKS_OUT)/$(FLAT_LOG).log; \
	if [ $$status -gt 1 ] || ! grep -qE '^flat_timing: ' $(CHECKS_OUT)/$(FLAT_LOG).log; then \
	    echo "FAIL  flat timing ($(FLAT_CORNERS)) ended with $$status before its verdict"; \
	    tail -n 5 $(CHECKS_OUT)/$(FLAT_LOG).log; exit 1; fi; \
	exit $$status

check-clocks:
	$(call flat_check,scripts/check_clocks.tcl,$(CHECKS_OUT)/clocks.txt)

# The schedule is the table in doc/skew_schedule.rst unless SKEW_SCHEDULE
# names another file.
check-skew-schedule:
	$(call flat_check,scripts/check_skew_schedule.tcl,$(CHECKS_OUT)/skew_schedule.txt)

# ----------------------------------------------------------------------------
# Partition timing views
# ----------------------------------------------------------------------------
# Every port arc of the partition's views against its flat timing, at the
# corners that setup and hold are judged at.
# $(call view_check,CORNER,VIEW FOLDER,LOG)
define view_check
	@mkdir -p $(CHECKS_OUT)
	@VIEW_CORNER=$(1) VIEW_DIR=$(2) COMPARE_DIR=$(CHECKS_OUT)/views_$(1) LEVEL_DIR=$(BUILD)/smi_port \
	    $(LAYOUT) scripts/compare_views.tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|info|compare_views)' $(3); \
	if ! grep -qE '^compare_views: (all passed|[0-9]+ FAILED)$$' $(3); then \
	    echo "FAIL  view comparison at $(1) ended before its verdict ($(3))"; exit 1; fi; \
	exit $$status
endef

.PHONY: check-views
check-views: FLOW_THREADS = $(CHECK_THREADS)
check-views:
	$(call view_check,SS,$(BUILD)/smi_port/views,$(CHECKS_OUT)/compare_views_SS.log)
	$(call view_check,FF,$(BUILD)/smi_port/views,$(CHECKS_OUT)/compare_views_FF.log)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# Each check must fail on its case, with every line of the case's
# expected.txt (patterns) in its output.
# $(call expect_lines,LOG,CASE FOLDER)
expect_lines = while read -r pattern; do \
    grep -qE -e "$$pattern" $(1) || { echo "case $(2): no line matches '$$pattern'"; exit 1; }; \
    done < $(2)/expected.txt

# $(call db_case,SCRIPT,LEVEL,STAGE,DATABASE,MUTATION)
define db_case
	@mkdir -p $(CHECKS_OUT)
	@LEVEL=$(2) STAGE=$(3) DB=$(4) MUTATION=tests/cases/$(1)/$(5) \
	    $(LAYOUT) scripts/$(1).tcl > $(CHECKS_OUT)/case_$(1).log 2>&1; \
	status=$$?; grep -E '^(FAIL|case|check_)' $(CHECKS_OUT)/case_$(1).log; \
	test $$status -eq 1 || { echo "case $(1): exit $$status, not 1"; exit 1; }; \
	$(call expect_lines,$(CHECKS_OUT)/case_$(1).log,tests/cases/$(1))
	@echo "case $(1): failed as expected"
endef

.PHONY: test-checks test-check-hold-buffers test-check-slvt test-check-utilization test-check-scan-shift \
        test-check-reset-x test-check-flat-timing test-check-clocks test-check-skew-schedule test-check-grid-vias \
        test-check-views test-handoff-readback
test-checks: test-check-hold-buffers test-check-slvt test-check-utilization test-check-scan-shift \
             test-check-reset-x test-check-flat-timing test-check-clocks test-check-skew-schedule test-check-grid-vias \
             test-check-views test-handoff-readback

test-check-hold-buffers: FLOW_THREADS = $(CHECK_THREADS)
test-check-hold-buffers:
	$(call db_case,check_hold_buffers,smi_port,final,$(BUILD)/smi_port/final.odb,extra_buffers.tcl)

test-check-slvt: FLOW_THREADS = $(CHECK_THREADS)
test-check-slvt:
	$(call db_case,check_slvt,smi_port,final,$(BUILD)/smi_port/final.odb,all_slvt.tcl)

test-check-grid-vias: FLOW_THREADS = $(CHECK_THREADS)
test-check-grid-vias:
	$(call db_case,check_grid_vias,smi_port,final,$(BUILD)/smi_port/final.odb,even_enclosure.tcl)

# The slow view held against flat timing at the fast corner
VIEWS_CASE := $(CHECKS_OUT)/views_case
test-check-views: FLOW_THREADS = $(CHECK_THREADS)
test-check-views:
	@rm -rf $(VIEWS_CASE); mkdir -p $(VIEWS_CASE)
	@cp $(BUILD)/smi_port/views/smi_port_SS.lib $(VIEWS_CASE)/smi_port_FF.lib
	@VIEW_CORNER=FF VIEW_DIR=$(VIEWS_CASE) COMPARE_DIR=$(VIEWS_CASE) LEVEL_DIR=$(BUILD)/smi_port \
	    $(LAYOUT) scripts/compare_views.tcl > $(CHECKS_OUT)/case_compare_views.log 2>&1; \
	status=$$?; grep -E '^(FAIL|compare_views)' $(CHECKS_OUT)/case_compare_views.log; \
	test $$status -eq 1 || { echo "case compare_views: exit $$status, not 1"; exit 1; }; \
	$(call expect_lines,$(CHECKS_OUT)/case_compare_views.log,tests/cases/compare_views)
	@echo "case compare_views: failed as expected"

test-check-utilization: FLOW_THREADS = $(CHECK_THREADS)
test-check-utilization:
	$(call db_case,check_utilization,gipping_smi,placed,$(BUILD)/gipping_smi/place.odb,wide_channel.tcl)

# The partition netlist with one scan input tied low
SCAN_CASE := $(SCAN_OUT)/case
test-check-scan-shift: $(SCAN_OUT)/cells.v
	@mkdir -p $(SCAN_CASE)
	@python3 tests/cases/scan_shift/break_chain.py $(call level_netlist,smi_port) $(SCAN_CASE)/broken.v
	@python3 scripts/scan_shift.py prepare --design designs/smi_port.json --netlist $(SCAN_CASE)/broken.v \
	    --chains $(PORT_CHAINS) $(foreach model,$(SCAN_MODELS),--model $(model)) --out $(SCAN_CASE)
	@$(call sim_run,$(SCAN_CASE)/files.f,scan_shift_tb,$(SCAN_CASE)/cache) > $(SCAN_CASE)/sim.log 2>&1; \
	python3 scripts/scan_shift.py judge --out $(SCAN_CASE) --log $(SCAN_CASE)/sim.log --status $$? \
	    > $(CHECKS_OUT)/case_scan_shift.log; \
	status=$$?; grep -E '^(FAIL|scan_shift)' $(CHECKS_OUT)/case_scan_shift.log; \
	test $$status -eq 1 || { echo "case scan_shift: exit $$status, not 1"; exit 1; }; \
	$(call expect_lines,$(CHECKS_OUT)/case_scan_shift.log,tests/cases/scan_shift)
	@echo "case scan_shift: failed as expected"

# The tile with an unknown reset value on the link-up flag
RESET_CASE := $(CHECKS_OUT)/reset_x_case
test-check-reset-x:
	@mkdir -p $(RESET_CASE)
	@python3 tests/cases/reset_x/unknown_reset_value.py rtl/rx_check.v $(RESET_CASE)/rx_check.v
	@$(MAKE) --no-print-directory reset-x-case > $(CHECKS_OUT)/case_reset_x.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_reset_x)' $(CHECKS_OUT)/case_reset_x.log; \
	test $$status -ne 0 || { echo "case reset_x: passed, not failed"; exit 1; }; \
	$(call expect_lines,$(CHECKS_OUT)/case_reset_x.log,tests/cases/reset_x)
	@echo "case reset_x: failed as expected"

.PHONY: reset-x-case
reset-x-case:
	$(call reset_x,$(RESET_CASE),$(filter-out rtl/rx_check.v,$(RESET_FILES)) $(RESET_CASE)/rx_check.v)

# $(call flat_case,SCRIPT,CASE,BUILD FOLDER)
define flat_case
	@BUILD_DIR=$(3) $(FLAT_TIMER) scripts/$(1).tcl > $(CHECKS_OUT)/case_$(2).log 2>&1; \
	status=$$?; grep -E '^(FAIL|$(1))' $(CHECKS_OUT)/case_$(2).log; \
	test $$status -eq 1 || { echo "case $(2): exit $$status, not 1"; exit 1; }; \
	$(call expect_lines,$(CHECKS_OUT)/case_$(2).log,tests/cases/$(2))
	@echo "case $(2): failed as expected"
endef

# A build folder with no partition netlist
FLAT_CASE := $(CHECKS_OUT)/flat_case
test-check-flat-timing:
	@rm -rf $(FLAT_CASE); mkdir -p $(FLAT_CASE)/smi_port $(FLAT_CASE)/gipping_smi
	$(call flat_case,flat_timing,flat_timing,$(FLAT_CASE))

# A routed partition without its parasitics, so that it has no built tree
CLOCKS_CASE := $(CHECKS_OUT)/clocks_case
test-check-clocks:
	@rm -rf $(CLOCKS_CASE); mkdir -p $(CLOCKS_CASE)/smi_port $(CLOCKS_CASE)/gipping_smi
	@ln -s $(abspath $(BUILD)/smi_port/final.v) $(CLOCKS_CASE)/smi_port/final.v
	@ln -s $(abspath $(call level_netlist,gipping_smi)) $(CLOCKS_CASE)/gipping_smi/placed.v
	$(call flat_case,check_clocks,check_clocks,$(CLOCKS_CASE))

# The routed partition alone, with a schedule of bad rows. The top's netlist
# is only looked for while the top is unrouted, so an empty file stands in.
SKEW_CASE := $(CHECKS_OUT)/skew_schedule_case
test-check-skew-schedule: export SKEW_SCHEDULE = tests/cases/check_skew_schedule/schedule.rst
test-check-skew-schedule:
	@rm -rf $(SKEW_CASE); mkdir -p $(SKEW_CASE)/smi_port $(SKEW_CASE)/gipping_smi
	@ln -s $(abspath $(BUILD)/smi_port/final.v) $(SKEW_CASE)/smi_port/final.v
	@ln -s $(abspath $(BUILD)/smi_port/final_SS.spef) $(SKEW_CASE)/smi_port/final_SS.spef
	@touch $(SKEW_CASE)/gipping_smi/placed.v
	$(call flat_case,check_skew_schedule,check_skew_schedule,$(SKEW_CASE))

# The partition's hand-off folder with an SDC that names a port it lacks
READBACK_CASE := $(CHECKS_OUT)/handoff_readback_case
test-handoff-readback:
	@rm -rf $(READBACK_CASE); mkdir -p $(READBACK_CASE)/smi_port
	@for file in $(HANDOFF_DIR)/smi_port/*; do ln -s "$$(realpath $$file)" $(READBACK_CASE)/smi_port/ || exit 1; done
	@rm -f $(READBACK_CASE)/smi_port/smi_port.func.SS.sdc
	@cat $(HANDOFF_DIR)/smi_port/smi_port.func.SS.sdc tests/cases/handoff_readback/extra.sdc \
	    > $(READBACK_CASE)/smi_port/smi_port.func.SS.sdc
	@$(MAKE) --no-print-directory handoff-readback HANDOFF_DIR=$(READBACK_CASE) READBACK_LEVELS=smi_port \
	    READBACK_CORNERS=SS READBACK_OUT=$(READBACK_CASE) > $(CHECKS_OUT)/case_handoff_readback.log 2>&1; \
	status=$$?; grep -E '^(FAIL|PASS|handoff_readback)' $(CHECKS_OUT)/case_handoff_readback.log; \
	test $$status -ne 0 || { echo "case handoff_readback: passed, not failed"; exit 1; }; \
	$(call expect_lines,$(CHECKS_OUT)/case_handoff_readback.log,tests/cases/handoff_readback)
	@echo "case handoff_readback: failed as expected"

# ============================================================================
# bench.mk
# Testbench runs in the simulator and in Verilator
# ============================================================================

BENCH_TOP    := gipping_smi_tb
BENCH_FILES  := tb/gipping_smi_tb.sv
BENCH_DEPS   := $(wildcard tb/*.sv)
BENCH_RUNS   := workload latency bank_rates ppm_fast ppm_slow link_errors ecc resets registers order link_init port_disable
BENCH_PERIOD := 1.0666
BENCH_OUT    := $(BUILD)/bench

# The design's files come from design.json once it exists, and the SRAM
# macros take their behavioural models.
BENCH_RTL := $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(wildcard rtl/*.v)
endif
BENCH_RTL += $(wildcard rtl/models/*.v)

# The clock gate instantiated in the RTL is modelled by the kit's own cell
# library, read where the kit is installed.
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

$(BENCH_OUT)/files.f: $(BENCH_DEPS) $(BENCH_RTL) $(wildcard design.json)
	@mkdir -p $(@D)
	@test -f $(BENCH_CELLS) || { echo "bench: kit cell models not found at $(BENCH_CELLS)"; exit 1; }
	@printf '%s\n' $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS) > $@

# ----------------------------------------------------------------------------
# Verilator, as the sign-off runs it
# ----------------------------------------------------------------------------

BENCH_VERILATOR := $(BENCH_OUT)/verilator/V$(BENCH_TOP)

$(BENCH_VERILATOR): $(BENCH_OUT)/files.f $(BENCH_DEPS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    --top-module $(BENCH_TOP) -Itb --Mdir $(BENCH_OUT)/verilator \
	    -f $(BENCH_OUT)/files.f > $(BENCH_OUT)/verilator.log 2>&1 \
	    || { tail -20 $(BENCH_OUT)/verilator.log; exit 1; }

.PHONY: bench-verilator
bench-verilator: $(BENCH_VERILATOR)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_OUT)/verilator-$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_VERILATOR) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf 'pass  %-12s %6d ms\n' $$run $$ms; \
	  else \
	    printf 'FAIL  %-12s %6d ms  %s\n' $$run $$ms $$log; failed=1; \
	  fi; \
	done; \
	printf 'total %d ms for %d runs\n' $$total $(words $(BENCH_RUNS)); \
	exit $$failed

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

# sim_run (files, top, work folder) is defined with the simulator's own
# command line in tools/tools.mk.
.PHONY: bench
bench: $(BENCH_OUT)/files.f
	$(if $(value sim_run),,$(error bench: sim_run is not defined, see tools/tools.mk))
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_OUT)/sim-$$run.log; \
	  $(call sim_run,$(BENCH_OUT)/files.f,$(BENCH_TOP),$(BENCH_OUT)/sim) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run  ($$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Failing case of the init command check
# ----------------------------------------------------------------------------
# The check in core_regs must fire on a core_regs that raises a bank's
# request in the cycle in which the command loads.
INIT_CASE := $(BENCH_OUT)/init_command_case

.PHONY: test-init-command
test-init-command: $(BENCH_OUT)/files.f
	@mkdir -p $(INIT_CASE)
	@python3 tests/cases/init_command/raise_at_load.py rtl/core_regs.v $(INIT_CASE)/core_regs.v
	@sed 's#^rtl/core_regs.v$$#$(INIT_CASE)/core_regs.v#' $(BENCH_OUT)/files.f > $(INIT_CASE)/files.f
	@grep -qx '$(INIT_CASE)/core_regs.v' $(INIT_CASE)/files.f || { echo "case init_command: core_regs.v not in the file list"; exit 1; }
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    --top-module $(BENCH_TOP) -Itb --Mdir $(INIT_CASE)/verilator \
	    -f $(INIT_CASE)/files.f > $(INIT_CASE)/verilator.log 2>&1 \
	    || { tail -20 $(INIT_CASE)/verilator.log; exit 1; }
	@$(INIT_CASE)/verilator/V$(BENCH_TOP) +test=registers +period_ns=$(BENCH_PERIOD) > $(INIT_CASE)/run.log 2>&1; \
	while read -r pattern; do \
	    grep -qF -e "$$pattern" $(INIT_CASE)/run.log || { echo "case init_command: no line has '$$pattern'"; exit 1; }; \
	done < tests/cases/init_command/expected.txt
	@echo "case init_command: failed as expected"

# ----------------------------------------------------------------------------
# Lane alignment at short IDLE spacings
# ----------------------------------------------------------------------------
# The run of release 1.0's search, outside its twelve runs, fails there
# (design review, V4). Release 1.1 runs it in its own sign-off list, on the
# patched RTL (flow/eco.mk).

# $(call lane_spacing,SIMULATION,LOG)
define lane_spacing
	@$(1) +test=lane_spacing +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; \
	grep -E '^FIGURE lane_spacing|^port [0-9]+: [0-9]+ faults' $(2); \
	if [ "$$(grep -v '^- ' $(2) | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(2); then \
	    echo "pass  lane_spacing ($(2))"; \
	else \
	    echo "FAIL  lane_spacing ($(2))"; exit 1; \
	fi
endef

.PHONY: bench-lane-spacing
bench-lane-spacing: $(BENCH_VERILATOR)
	$(call lane_spacing,$(BENCH_VERILATOR),$(BENCH_OUT)/verilator-lane_spacing.log)

# ============================================================================
# signoff.mk
# Sign-off runs and the CI sequence
# ============================================================================

LEVELS      := smi_port gipping_smi
ECO_LEVELS  := smi_port_eco gipping_smi_eco
R12_LEVELS  := smi_port_eco gipping_smi_r12
R13_LEVELS  := smi_port_eco gipping_smi_r13
R14_LEVELS  := smi_port_r14 gipping_smi_r14
R15_LEVELS  := smi_port_r15 gipping_smi_r15
export CI_OUT := $(BUILD)/ci
CI_CHECKS   ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8

# Sign-off of release 1.5: the partition is synthesized from release 1.5's
# patched RTL and laid out by release 1.0's stages, the top is synthesized
# and laid out on its views, and both are signed off, partition first. The
# project's checks and the release goals then run on the release 1.5
# layouts. Every step runs, and any failure fails the target.
.PHONY: signoff signoff-1.4 signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0 eco-frozen-check
signoff: r15
	@status=0; \
	for level in $(R15_LEVELS); do \
	    signoff run signoff/$$level.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory r15-checks || status=1; \
	exit $$status

# Sign-off of release 1.4's layouts
signoff-1.4: r14
	@status=0; \
	for level in $(R14_LEVELS); do \
	    signoff run signoff/$$level.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory r14-checks || status=1; \
	exit $$status

# Sign-off of release 1.3's layouts: release 1.1's partition and release
# 1.3's top
signoff-1.3: eco-views eco-frozen-check r13 $(R13_PORT)
	@status=0; \
	for level in $(R13_LEVELS); do \
	    signoff run signoff/$$level.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory r13-checks || status=1; \
	exit $$status

# Sign-off of release 1.2's layouts
signoff-1.2: eco eco-frozen-check r12 $(R12_PORT)
	@status=0; \
	for level in $(R12_LEVELS); do \
	    signoff run signoff/$$level.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory r12-checks || status=1; \
	exit $$status

# Sign-off of release 1.1's layouts
signoff-1.1: eco eco-frozen-check
	@status=0; \
	for level in $(ECO_LEVELS); do \
	    signoff run signoff/$$level.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Sign-off of the release 1.0 layouts
signoff-1.0: views finish-gipping_smi
	signoff run signoff/smi_port.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)
	signoff run signoff/gipping_smi.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)

# The committed frozen table must be the one that the patch stage gives
eco-frozen-check: $(ECO_PORT_DIR)/final.odb
	@python3 flow/eco/frozen_table.py $(ECO_PORT_DIR)/eco_changes.txt $(ECO_PORT_DIR)/smi_port_eco_frozen.toml > /dev/null
	@cmp -s $(ECO_PORT_DIR)/smi_port_eco_frozen.toml signoff/smi_port_eco_frozen.toml || \
	    { echo "eco: signoff/smi_port_eco_frozen.toml differs from the patch's change record; run make eco-frozen-table"; exit 1; }
	@echo "eco: the frozen table matches the patch's change record"

.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_PORT_DIR)/final.odb
	python3 flow/eco/frozen_table.py $(ECO_PORT_DIR)/eco_changes.txt signoff/smi_port_eco_frozen.toml

# Function checks of each level, on the patched RTL and bench that ship.
# The two levels run side by side.
.PHONY: ci-function
ci-function: r15-rtl
	@status=0; for level in $(R15_LEVELS); do \
	  scripts/ci_step.sh function-$$level signoff run signoff/$$level.toml --only $(CI_CHECKS) -j 7 --out $(CI_OUT)/$$level.function & \
	  pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# Constraints and taps before routing
.PHONY: ci-early
ci-early: r15-place-smi_port $(R15_TOP)/synth.v
	scripts/ci_step.sh early-smi_port signoff run signoff/smi_port_r15.toml --early $(R15_PORT)/placed.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/smi_port.early
	scripts/ci_step.sh early-gipping_smi signoff run signoff/gipping_smi_r15.toml --early $(R15_TOP)/synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/gipping_smi.early

# Whole CI sequence
.PHONY: ci
ci:
	@rm -f $(CI_OUT)/steps.txt
	-$(MAKE) --no-print-directory ci-function
	-$(MAKE) --no-print-directory ci-flow
	-$(MAKE) --no-print-directory ci-early
	-$(MAKE) --no-print-directory ci-floorplan
	-scripts/ci_step.sh init-command-case $(MAKE) --no-print-directory test-init-command
	-scripts/ci_step.sh r15-init-command-case $(MAKE) --no-print-directory r15-test-init-command
	-scripts/ci_step.sh link-restart-case $(MAKE) --no-print-directory r15-test-link-restart
	-scripts/ci_step.sh lane-search $(MAKE) --no-print-directory r15-bench-lane-search
	@scripts/ci_summary.sh $(CI_OUT)/steps.txt

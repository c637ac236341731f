# ============================================================================
# signoff.mk
# Sign-off runs and the CI sequence
# ============================================================================

LEVELS      := smi_port gipping_smi
export CI_OUT := $(BUILD)/ci
CI_CHECKS   ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8

# Whole sign-off, one level after the other, partition first
.PHONY: signoff
signoff: views finish-gipping_smi
	signoff run signoff/smi_port.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)
	signoff run signoff/gipping_smi.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)

# Function checks of each level
.PHONY: ci-function
ci-function:
	@status=0; for level in $(LEVELS); do \
	  scripts/ci_step.sh function-$$level signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$$level.function || status=1; \
	done; exit $$status

# Constraints and taps before routing
.PHONY: ci-early
ci-early: place-smi_port synth-gipping_smi
	scripts/ci_step.sh early-smi_port signoff run signoff/smi_port.toml --early $(BUILD)/smi_port/placed.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/smi_port.early
	scripts/ci_step.sh early-gipping_smi signoff run signoff/gipping_smi.toml --early $(BUILD)/gipping_smi/synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/gipping_smi.early

# Whole CI sequence
.PHONY: ci
ci:
	@rm -f $(CI_OUT)/steps.txt
	-$(MAKE) --no-print-directory ci-function
	-$(MAKE) --no-print-directory ci-flow
	-$(MAKE) --no-print-directory ci-early
	-$(MAKE) --no-print-directory ci-floorplan
	-scripts/ci_step.sh init-command-case $(MAKE) --no-print-directory test-init-command
	-scripts/ci_step.sh lane-order-patch $(MAKE) --no-print-directory bench-lane-spacing-patched
	@scripts/ci_summary.sh $(CI_OUT)/steps.txt

# ============================================================================
# Makefile
# Build, check and sign-off targets of Gipping-SMI
# ============================================================================

BUILD ?= build
THREADS ?= 8

.PHONY: all
all: handoff

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include flow/eco.mk
include flow/r12.mk
include flow/r13.mk
include flow/r14.mk
include flow/r15.mk
include model/model.mk
include signoff/signoff.mk
-include scripts/checks.mk
include scripts/diagnosis.mk

# ============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

FLOW_THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# gatesyn reads tools/synth.tcl, which takes its inputs from SYNTH_* in the
# environment. The run record makes the exit code tell a failed run.
SYNTH_COMMAND = gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# LAYOUT runs one OpenROAD-language script with laypnr and exits.
LAYOUT = laypnr -exit -no_splash -threads $(FLOW_THREADS)

# $(call run_layout,script,log)
run_layout = $(LAYOUT) -log $(2) $(1) > /dev/null 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Only exit 0 passes: 1 is a difference and 2 no answer within the budget.
# $(call run_equivalence,top,netlist,out)
run_equivalence = EQ_THREADS=$(FLOW_THREADS) tools/equivalence.sh $(1) $(2) $(3) > $(3).log 2>&1 || \
    { tail -n 20 $(3).log; exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call sim_run,file list,top,cache folder) compiles and runs one bench run;
# the plusargs follow the call.
sim_run = poppy sim -f $(1) --top $(2) --cache $(3)

# ============================================================================
# diagnosis.mk
# Diagnosis of what layout added to a top level
# ============================================================================

BUILD ?= build

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# The power table is sign-off's own output, so the target copies its
# table, report and activity into the diagnosis folder first.
diagnosis-1.1: DIAG_DIR        = $(BUILD)/gipping_smi
diagnosis-1.1: DIAG_OUT        = $(BUILD)/diagnosis/1.1
diagnosis-1.1: DIAG_PORT_VIEWS = $(BUILD)/eco/smi_port/views
diagnosis-1.1: DIAG_POWER_DIR  = $(BUILD)/signoff/gipping_smi-eco
diagnosis-1.1: DIAG_PARTITION  = smi_port-eco
diagnosis-1.1: DIAG_TEMPLATE   = scripts/diagnosis/diagnosis_1.1.rst.in
diagnosis-1.1: DIAG_RECORD     = runs/diagnosis_1.1.rst
diagnosis-1.1: DIAG_PICTURE    = runs/diagnosis_1.1_congestion.png
diagnosis-1.1: diagnosis

# ----------------------------------------------------------------------------
# Any layout of the top
# ----------------------------------------------------------------------------
DIAG_DIR        ?= $(BUILD)/gipping_smi
DIAG_OUT        ?= $(BUILD)/diagnosis/layout
DIAG_PORT_VIEWS ?= $(BUILD)/eco/smi_port/views
DIAG_POWER_DIR  ?= $(BUILD)/signoff/gipping_smi-eco
DIAG_PARTITION  ?= smi_port-eco
DIAG_TEMPLATE   ?=
DIAG_RECORD     ?=
DIAG_PICTURE    ?= $(DIAG_OUT)/congestion.png

diagnosis: FLOW_THREADS = 4

DIAG_ENV = PYTHONDONTWRITEBYTECODE=1 DIAG_DIR=$(DIAG_DIR) DIAG_OUT=$(DIAG_OUT) DIAG_PICTURE=$(DIAG_PICTURE) \
    PORT_LEF=$(DIAG_PORT_VIEWS)/smi_port.lef PORT_LIB_FF=$(DIAG_PORT_VIEWS)/smi_port_FF.lib \
    POWER_TABLE=$(DIAG_OUT)/power/instances.tsv POWER_REPORT=$(DIAG_OUT)/power/report.json \
    POWER_ACTIVITY=$(DIAG_OUT)/power/activity.tcl POWER_LIMITS=signoff/gipping_smi.limits.toml \
    SIGNOFF_CSV=runs/signoff.csv PARTITION_ROW=$(DIAG_PARTITION) \
    LAYER_ADJUSTMENT="$(shell sed -n 's/^set layer_adjustment *{\(.*\)}/\1/p' flow/gipping_smi/settings.tcl)"

.PHONY: diagnosis diagnosis-1.1
diagnosis:
	@mkdir -p $(DIAG_OUT)/power
	@cp $(DIAG_POWER_DIR)/power/instances.tsv $(DIAG_POWER_DIR)/report.json $(DIAG_OUT)/power/
	@cp $(DIAG_POWER_DIR)/activity/activity.tcl $(DIAG_OUT)/power/
	@echo "diagnosis: stage_cells.py"
	@$(DIAG_ENV) SIGNOFF_CELL_AREA=$$(python3 -c "import json; print(json.load(open('$(DIAG_OUT)/power/report.json'))['figures']['cell_area_um2'])") \
	    python3 scripts/diagnosis/stage_cells.py > $(DIAG_OUT)/stage_cells.log
	@rm -f $(DIAG_OUT)/final_nets.pkl
	@echo "diagnosis: read_nets.py"
	@$(DIAG_ENV) python3 scripts/diagnosis/read_nets.py $(DIAG_DIR)/final.def $(DIAG_OUT)/final_nets.pkl > $(DIAG_OUT)/read_nets.log
	@echo "diagnosis: hold_paths.tcl"
	@$(DIAG_ENV) $(LAYOUT) scripts/diagnosis/hold_paths.tcl > $(DIAG_OUT)/hold_paths.log 2>&1 || { tail -n 20 $(DIAG_OUT)/hold_paths.log; exit 1; }
	@grep -q '^hold_paths: .* clock pins' $(DIAG_OUT)/hold_paths.log || { echo "FAIL  hold_paths.tcl ended early ($(DIAG_OUT)/hold_paths.log)"; exit 1; }
	@echo "diagnosis: repair_trees.py"
	@$(DIAG_ENV) python3 scripts/diagnosis/repair_trees.py > $(DIAG_OUT)/repair_trees.log
	@echo "diagnosis: hold_chains.py"
	@$(DIAG_ENV) python3 scripts/diagnosis/hold_chains.py > $(DIAG_OUT)/hold_chains.log
	@echo "diagnosis: power_groups.py"
	@$(DIAG_ENV) python3 scripts/diagnosis/power_groups.py > $(DIAG_OUT)/power_groups.log
	@echo "diagnosis: congestion.py"
	@$(DIAG_ENV) python3 scripts/diagnosis/congestion.py > $(DIAG_OUT)/congestion.log
	@echo "diagnosis: estimates.py"
	@$(DIAG_ENV) python3 scripts/diagnosis/estimates.py > $(DIAG_OUT)/estimates.log
	@if [ -n "$(DIAG_TEMPLATE)" ]; then $(DIAG_ENV) python3 scripts/diagnosis/compose.py $(DIAG_TEMPLATE) $(DIAG_RECORD); \
	else echo "tables in $(DIAG_OUT), no record template given"; fi

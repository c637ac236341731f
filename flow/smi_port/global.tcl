# ============================================================================
# global.tcl
# Port partition global placement and scan stitching
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/smi_port/settings.tcl
set out $::env(LEVEL_DIR)

read_platform SS $macros
read_db $out/floorplan.odb

set scan_free 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains $scan_groups $max_chain_flops $sync_first_stages $out/scan_chains.txt
global_placement -incremental -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_constraints
check_supplies 0
check_macros {R0}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db      $out/global.odb
write_def     $out/global.def
write_verilog $out/global.v

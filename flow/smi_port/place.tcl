# ============================================================================
# place.tcl
# Port partition repair and detailed placement
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
source flow/smi_port/settings.tcl
set out $::env(LEVEL_DIR)

read_platform SS $macros
read_db $out/global.odb

set scan_free 1
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_constraints
check_supplies
check_macros {R0}

estimate_parasitics -placement
write_figures $out/place.figures
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}

write_db      $out/place.odb
write_def     $out/placed.def
write_verilog $out/placed.v

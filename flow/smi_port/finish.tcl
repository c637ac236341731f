# ============================================================================
# finish.tcl
# Port partition final database, netlist and parasitics
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/report.tcl
source flow/smi_port/settings.tcl
source flow/smi_port/closing.tcl
set out   $::env(LEVEL_DIR)
set start [clock seconds]

read_platform_corners $macros
if {[info exists ::env(ROUTED_DB)] && $::env(ROUTED_DB) ne ""} {
    read_db $::env(ROUTED_DB)
} else {
    read_db $out/route.odb
}

set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
# Sign-off's shift mode times hold from the raw resets, which the functional
# constraints leave out, so the flow times it here as well.
unset_path_exceptions -hold -from [get_ports {crst_n rx_rst_n}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
check_placement
check_supplies
check_macros {R0}

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so every corner's file holds the
# same parasitics. Each corner reads its own file all the same, so that the
# views and sign-off find one per corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final_SS.spef
file copy -force $out/final_SS.spef $out/final_TT.spef
file copy -force $out/final_SS.spef $out/final_FF.spef
read_spef -corner slow $out/final_SS.spef
read_spef -corner fast $out/final_FF.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The port budgets are counted again from the extracted tree.
read_constraints $sdc_func
unset_path_exceptions -hold -from [get_ports {crst_n rx_rst_n}]
set_propagated_clock [all_clocks]

check_constraints
write_stage_report $out/final.rpt final $start
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

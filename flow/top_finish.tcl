# ============================================================================
# top_finish.tcl
# Tile final database, netlist and parasitics
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/gipping_smi/settings.tcl
source flow/top_report.tcl
source flow/top_checks.tcl
set out   $::env(LEVEL_DIR)
set start [clock seconds]

read_platform_corners $macros
read_lef $port_views/$port_master.lef
read_liberty -corner slow $port_views/${port_master}_SS.lib
read_liberty -corner fast $port_views/${port_master}_FF.lib
read_db $out/route.odb

set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
# Sign-off's shift mode times hold from the raw resets, which the functional
# constraints leave out, so the flow times it here as well.
unset_path_exceptions -hold -from [get_ports $raw_resets]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
check_placement
check_supplies
check_macros {R0 MY}

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so every corner's file holds the
# same parasitics of the top's own nets. The partitions' nets are in their
# own files.
# A first-pass route may still hold shorts (route.rpt), and the parasitics
# are kept all the same, so that timing and views can be read from it.
extract_with_faults $platform_dir/rcx_patterns.rules
write_spef $out/final_SS.spef
file copy -force $out/final_SS.spef $out/final_TT.spef
file copy -force $out/final_SS.spef $out/final_FF.spef
read_spef -corner slow $out/final_SS.spef
read_spef -corner fast $out/final_FF.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The port budgets are counted again from the extracted tree. The slack of
# the finished layout is reported by top_timing.tcl, one corner at a time.
read_constraints $sdc_func
unset_path_exceptions -hold -from [get_ports $raw_resets]
set_propagated_clock [all_clocks]

check_top_constraints
write_top_report $out/final.rpt final $start {} 0
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -include_internal_latency

# ============================================================================
# scan.tcl
# Release 1.2 chains along the clock leaves and hold repair
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/figures.tcl
source flow/common/corners.tcl
source flow/common/scan.tcl
source flow/gipping_smi_r12/settings.tcl
source flow/gipping_smi_r12/scan_leaves.tcl
source flow/top_report.tcl
source flow/top_checks.tcl
set out   $::env(LEVEL_DIR)
set start [clock seconds]
set_thread_count $threads

read_platform_corners $macros
read_lef $port_views/$port_master.lef
read_liberty -corner slow $port_views/${port_master}_SS.lib
read_liberty -corner fast $port_views/${port_master}_FF.lib
read_db $::env(TREE_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The chains keep their ports and clocks from the stitch after global
# placement. On the released top, chains stitched by place alone crossed
# from leaf to leaf at a third of their flops, and those steps took most of
# the hold buffers.
set scan_groups [dict create]
set channel [open $::env(FIRST_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^(scan_in\[(\d+)\])\s+(\S+)\s} $line -> scan_in bit clock]} {
        dict lappend scan_groups $clock [list $scan_in "scan_out\[$bit\]"]
    } elseif {[string trim $line] ne ""} {
        error "scan: line not understood in $::env(FIRST_CHAINS): $line"
    }
}
close $channel

set groups {}
dict for {clock ports} $scan_groups {
    lappend groups [list $clock [lmap pair $ports {lindex $pair 0}] [lmap pair $ports {lindex $pair 1}]]
}
set chains [stitch_along_leaves $groups $max_chain_flops $sync_first_stages $out/scan_chains.txt]
puts "scan: $chains chains stitched along the leaves"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
unset_path_exceptions -hold -from [get_ports $raw_resets]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
allow_scan_flop_sizes
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_top_constraints
check_supplies
check_macros {R0 MY}

estimate_parasitics -placement
write_figures $out/cts.figures
write_top_report $out/cts.rpt cts $start

write_db  $out/cts.odb
write_def $out/cts.def

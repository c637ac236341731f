# ============================================================================
# route.tcl
# Port partition global route, repair, detailed route and fill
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
read_db $out/cts.odb

set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
# Sign-off's shift mode times hold from the raw resets, which the functional
# constraints leave out, so the flow times it here as well.
unset_path_exceptions -hold -from [get_ports {crst_n rx_rst_n}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion, any overflow left stops the stage here.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_report $out/global_route.rpt global_route $start

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
write_stage_report $out/global_repair.rpt global_repair $start

# Detailed routing starts only on timing that is nearly met.
set setup_slack [worst_slack -max -corner slow]
set hold_slack  [worst_slack -min -corner fast]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
    error [format "route: setup %.1f ps at slow and hold %.1f ps at fast on global routes, under %.1f and %.1f" \
        $setup_slack $hold_slack $route_setup_floor $route_hold_floor]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin $antenna_margin
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom \
    -top_routing_layer $route_top -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
check_antennas
check_supplies
check_macros {R0}

estimate_parasitics -global_routing
write_stage_report $out/route.rpt route $start [list "global route overflow" 0 "routing violations" $violations]
if {$violations} {
    error "route: $violations routing violations left, listed in $out/route_drc.rpt"
}

write_db  $out/route.odb
write_def $out/routed.def

# ============================================================================
# flat_timing.tcl
# Setup and hold of the flat tile across both levels
# ============================================================================

set check_name flat_timing
source scripts/flat_load.tcl

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
foreach level [list $partition $top] {
    judge [expr {[llength $spef($level)] == 4}] \
        "$level: routed with parasitics at both corners ([expr {$routed($level) ? "final netlist" : "placed netlist only"}])"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_setup -verbose

report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout}
report_checks -path_delay min -corner ff -fields {slew cap fanout}

set setup_wns [sta::worst_slack -max -corner ss]
set setup_tns [sta::total_negative_slack -max -corner ss]
set hold_wns  [sta::worst_slack -min -corner ff]
set hold_tns  [sta::total_negative_slack -min -corner ff]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]

figure flat_setup_wns_ps [format %.1f $setup_wns]
figure flat_setup_tns_ps [format %.1f $setup_tns]
figure flat_setup_failing_endpoints $setup_failing
figure flat_hold_wns_ps [format %.1f $hold_wns]
figure flat_hold_tns_ps [format %.1f $hold_tns]
figure flat_hold_failing_endpoints $hold_failing

set basis [expr {$routed($top) ? "" : ", ideal clocks"}]
judge [expr {$setup_wns >= 0.0}] [format "flat setup at SS: WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" \
    $setup_wns $setup_tns $setup_failing $basis]
judge [expr {$hold_wns >= 0.0}] [format "flat hold at FF: WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" \
    $hold_wns $hold_tns $hold_failing $basis]
verdict flat_timing

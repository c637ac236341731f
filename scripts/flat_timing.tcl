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

# One corner a session, as sign-off times them: with two corners loaded, a
# reference pin or a generated clock's latency can take the other corner's.
foreach {corner tag} $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end
    report_checks -path_delay max -corner $corner -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -fields {slew cap fanout}

    set basis [expr {$routed($top) ? "" : ", ideal clocks"}]
    foreach {check path} {setup max hold min} {
        set wns     [sta::worst_slack -$path -corner $corner]
        set tns     [sta::total_negative_slack -$path -corner $corner]
        set failing [sta::endpoint_violation_count $path]

        # The names without a corner are those of the corner that binds
        set suffix [expr {($check eq "setup" && $tag eq "SS") || ($check eq "hold" && $tag eq "FF") ? "" : "_$corner"}]
        figure flat_${check}_wns_ps$suffix [format %.1f $wns]
        figure flat_${check}_tns_ps$suffix [format %.1f $tns]
        figure flat_${check}_failing_endpoints$suffix $failing
        judge [expr {$wns >= 0.0}] [format "flat %s at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" \
            $check $tag $wns $tns $failing $basis]
    }
}
verdict flat_timing

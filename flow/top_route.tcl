# ============================================================================
# top_route.tcl
# Tile global route, repair, detailed route and fill
# ============================================================================

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/gipping_smi/settings.tcl
# A later release adds its own settings
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
    source $::env(RELEASE_SETTINGS)
}
source flow/top_report.tcl
source flow/top_checks.tcl
source flow/top_sinks.tcl
set out   $::env(LEVEL_DIR)
set start [clock seconds]

read_platform_corners $macros
read_lef $port_views/$port_master.lef
read_liberty -corner slow $port_views/${port_master}_SS.lib
read_liberty -corner fast $port_views/${port_master}_FF.lib
read_db $out/cts.odb

set scan_free 1
set clock_tree_built 1
read_constraints $sdc_func
# Sign-off's shift mode times hold from the raw resets, which the functional
# constraints leave out, so the flow times it here as well.
unset_path_exceptions -hold -from [get_ports $raw_resets]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
allow_scan_flop_sizes
set_routing_layers -signal $signal_layers -clock $clock_layers

# Worst slack of the paths that one clock captures, at one corner
proc clock_group_slack {kind corner} {
    set worst ""
    foreach clock [all_clocks] {
        set paths [find_timing_paths -path_group [get_name $clock] -path_delay $kind -corner $corner \
            -group_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc slack_lines {} {
    list "setup WNS of clock groups, slow" [format "%.1f ps" [clock_group_slack max slow]] \
        "hold WNS of clock groups, fast" [format "%.1f ps" [clock_group_slack min fast]]
}

# ----------------------------------------------------------------------------
# Clock nets first
# ----------------------------------------------------------------------------
# Each clock net is held to a length near its bounding box, which makes the
# routers take it first and move it last. Without that, the repairs' reroutes
# in the crowded strip stretched the clock nets and pulled the tree apart.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set box [$net getTermBBox]
    set half_perimeter [expr {([$box dx] + [$box dy]) / double($units)}]
    limit_net_length [get_nets [$net getName]] [expr {$clock_route_stretch * $half_perimeter + $clock_route_allowance}]
    incr clock_nets
}
puts "route: $clock_nets clock nets held to their length"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion, any overflow left stops the stage here.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
write_top_report $out/global_route.rpt global_route $start [slack_lines]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# No repair_design here. On these routes it buffered some 11,000 nets for
# the slew margin and for nets over the partitions, whose limits were met
# but for a few pins, and the reroutes of its buffers stretched the clock
# nets. Slew and load limits are repaired on the extracted routes.
global_route -start_incremental
# From release 1.4 on, a release may have setup repaired here on the failing
# paths' cells alone. Otherwise the repair sizes every cell together, which
# on release 1.4's third layout took 4,336 buffers for 28 endpoints 15 ps
# short.
if {[info exists route_setup_few_cells] && $route_setup_few_cells} {
    repair_setup_few_cells $setup_margin
} else {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing

# The tree was balanced on estimated wires. It is evened out again on the
# global routes, whose detours in the crowded strip differ from tap to tap.
even_clock_tree $tree_max_skew
estimate_parasitics -global_routing

# Legalizing and rerouting the first round's cells moves hold on short
# paths by a few picoseconds, so hold gets a second round on the new routes.
# The global routes put the SRAM and loop gate sinks up to 15 ps from where
# the placement estimate had them, so they are balanced again first.
global_route -start_incremental
foreach name [balance_sinks -global_routing] {
    set_dont_touch [get_cells ${name}*]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_share
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_top_report $out/global_repair.rpt global_repair $start [slack_lines]

# Detailed routing starts only if the tree and repair held up. The paths
# under a max_delay bound (crossings and resets) are judged at sign-off.
set setup_slack [clock_group_slack max slow]
set hold_slack  [clock_group_slack min fast]
if {$setup_slack < $route_setup_floor || $hold_slack < $route_hold_floor} {
    write_db $out/route_failed.odb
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
route_details $out/route_drc.rpt $route_bottom $route_top $route_time_limit

# ----------------------------------------------------------------------------
# Repair on extracted routes
# ----------------------------------------------------------------------------
# With no margin, a round that kept weak repeater chains on long nets was
# mended only to +2.3 ps on v12, so the mend keeps the stage's margins.
repair_on_extracted_routes $routed_rounds $platform_dir/rcx_patterns.rules $route_bottom $route_top \
    $routed_time_limit $setup_margin $hold_margin

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
# The violations are counted afresh, after the repairs' own routing and fill
count_route_violations $out/route_drc.rpt $route_bottom $route_top
set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
check_antennas
check_supplies
check_macros {R0 MY}

estimate_parasitics -global_routing
write_top_report $out/route.rpt route $start \
    [concat [slack_lines] [list "global route overflow" 0 "routing violations" $violations]]

# The first full pass takes a route with violations on to the GDS, so that
# sign-off names every class of fault. A route with more is kept under
# another name for a look, and no later stage takes it.
set route_violations_allowed 2000
if {$violations > $route_violations_allowed} {
    write_db $out/route_failed.odb
    error "route: $violations routing violations left, listed in $out/route_drc.rpt"
}
if {$violations} {
    puts "route: WARNING $violations routing violations left, listed in $out/route_drc.rpt"
}
write_db  $out/route.odb
write_def $out/routed.def

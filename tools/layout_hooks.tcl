# ============================================================================
# layout_hooks.tcl
# The layout tool's own commands behind the flow's procs
# ============================================================================

# Tracks of every layer put on the placement grid
proc align_routing_tracks {} {
    align_tracks
}

# Design repair that buffers ports under case analysis too
proc repair_design_all_ports {slew_margin cap_margin} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}

# Nets routed first, and kept to a length
proc limit_net_length {nets length} {
    set_net_routing -max_length $length $nets
}

# A standing clock tree evened out without regard to timing
proc even_clock_tree {max_skew} {
    repair_clock_tree -no_timing -max_skew $max_skew
}

# Detailed route within a time limit
proc route_details {report bottom top limit} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom \
        -top_routing_layer $top -droute_time_limit $limit -verbose 1
}

# Setup repair that changes only a few cells of the failing paths at a time
proc repair_setup_few_cells {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -few_cells
}

# Setup and hold repair on extracted routes, with its own routing
proc repair_on_extracted_routes {rounds rules bottom top limit setup_margin hold_margin} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
            -droute_time_limit $limit]
}

# The routed layout's violations, counted without routing
proc count_route_violations {report bottom top} {
    detailed_route -check_only -output_drc $report -bottom_routing_layer $bottom \
        -top_routing_layer $top
}

# Extraction that keeps its result despite shorts and opens
proc extract_with_faults {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

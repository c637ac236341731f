# ============================================================================
# layout_hooks_r12.tcl
# Release 1.2 procs over the layout tool's own commands
# ============================================================================

# Nets held to a range of routing layers, which the estimates, repairs and
# routers then keep to
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Design repair that buffers ports under case analysis too, and puts a
# repeater on every wire longer than the spacing
proc repair_design_spaced {slew_margin cap_margin spacing} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports -max_wire_length $spacing
}

# Hold repair that moves no standing cell
proc repair_hold_in_place {hold_margin hold_buffer_share} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again \
        -max_buffer_percent $hold_buffer_share
}

# ============================================================================
# eco_hooks.tcl
# The layout tool's own options for the functional patch
# ============================================================================

# Setup and hold repair that moves no standing cell and leaves the clock
# tree and the registers as they are
proc repair_timing_in_place {setup_margin hold_margin hold_buffer_share} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again \
        -skip_last_gasp -copy_registers off
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again \
        -max_buffer_percent $hold_buffer_share
}

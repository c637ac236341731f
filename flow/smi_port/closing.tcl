# ============================================================================
# closing.tcl
# Port partition clock tree, routing and view settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root        BUFx12f_ASAP7_75t_SL
set clock_wire_layer  M5
set sram_clock_pin    clk
set sram_leaf_choices 8

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold reads a few picoseconds worse in the top level's flat timing than in
# the partition alone, so both checks are repaired with some slack in hand.
set setup_margin     10
set hold_margin      15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_bottom     M2
set route_top        M6
set layer_adjustment {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2}
set antenna_margin   10
set fill_cells       {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
                      FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Detailed routing starts only above these slacks on global routes.
set route_setup_floor -15
set route_hold_floor  -5

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Layers that the routed partition fills, blocked in the abstract
set abstract_layers  {M1 M2 M3 M4 M5 M6}

# ----------------------------------------------------------------------------
# Release settings
# ----------------------------------------------------------------------------
# A later release of the partition names its own settings, which are read
# after the partition settings and again here.
if {[info exists ::env(PORT_RELEASE_SETTINGS)] && $::env(PORT_RELEASE_SETTINGS) ne ""} {
    source $::env(PORT_RELEASE_SETTINGS)
}

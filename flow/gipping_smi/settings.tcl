# ============================================================================
# settings.tcl
# Tile top level layout settings
# ============================================================================

set design     gipping_smi
set macros     {fakeram_256x64}
set sdc_func   constraints/gipping_smi.func.sdc
set port_views build/smi_port/views
if {[info exists ::env(PORT_VIEWS)]} {
    set port_views $::env(PORT_VIEWS)
}
set threads    8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Standard cells (flops counted as their scan twins) and SRAMs over the core
# less the partitions
set utilization   0.54
set aspect_ratio  2.0
# Outline at RTL freeze (design plan, section 8.4)
set frozen_die    {354.618 178.47}
set core_margin   1.08
set macro_halo    1.08
set sram_master   fakeram_256x64
set port_master   smi_port

# Each pin channel carries the 2 x 139 nets of a bank's pair southward on M3,
# M5 and M7, 64 tracks per um together. At 65% use they need 6.7 um, and
# 6.48 um keeps the SRAM row at 319.4 um with the M7 straps in its share.
set pin_channel   6.48

set port_gap_max  12.0

# The partitions stand this far above the die's south edge. Below each,
# past the core margin and the halo, four rows hold its SerDes port buffers.
set port_lift     3.24
set min_strip     20.0
set min_row_end   10.0
set bank_depth    12.0
set west_pins_gap 0.5
set tap_distance  24

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps as in the partitions, and M7 straps as
# the tile's supply pins across the partitions' M6 pins. The M7 straps are
# the widest the layer's table allows, to spread the current of the
# partitions and SRAMs beneath them.
set rail_width       0.018
set strap_pitch      10.8
set strap_offset     2.7
set m5_strap_width   0.216
set m5_strap_gap     0.432
set m6_strap_width   0.288
set m6_strap_gap     0.576
set m7_strap_width   0.544
set m7_strap_gap     2.16
set m7_strap_pitch   21.6
set sram_strap_pitch 2.7
set via67_pitch      0.08

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_first        48
set scan_chains       32
set max_chain_flops   600
set sync_first_stages {*.meta*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.62
set slew_margin   20
set cap_margin    20

# ----------------------------------------------------------------------------
# Clock trunk and trees
# ----------------------------------------------------------------------------
# The cclk trunk is a binary tree of hand-placed buffers in the strip above
# the partitions. Its leaves split the core into columns of equal width, and
# each leaf drives one or more tap nets, on which the tree builder works.
set trunk_levels      3
set trunk_lift        3.0
set trunk_span        100.0
set trunk_buffer      BUFx16f_ASAP7_75t_SL
set tap_buffer        BUFx12f_ASAP7_75t_SL
set tap_sinks         1200
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root        BUFx12f_ASAP7_75t_SL
set tree_max_skew     30
set delay_buffer      BUFx2_ASAP7_75t_SL
set sram_clock_pin    clk
set sram_leaf_choices 8
set port_clock_pin    cclk
# A tap whose registers' mean arrival is this much earlier than the latest
# tap's gets delay buffers ahead of it.
set trim_limit        7.0

# SRAM buffers and the gates in loop_gates are brought within this much of
# the mean register arrival at SS. One delay buffer ahead of a gate or SRAM
# buffer adds about sink_delay_step. The list holds the forwarding-loop
# gates and the SRAM clock gates, which exist from release 1.3 on; a pattern
# that names no cell adds nothing.
set sink_trim_limit   6.0
set sink_delay_step   18.0
set sink_rounds       6
set loop_gates        {u_bank*.u_rmw.u_gate_result.* u_bank*.u_rmw.u_gate_s4.* u_bank*.u_rmw.u_gate_sram*.*}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
set raw_resets        {crst_n hresetn rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}
set setup_margin      10
set hold_margin       5
set hold_buffer_share 30

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
set route_bottom      M2
set route_top         M7
set layer_adjustment  {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set antenna_margin    10
set fill_cells        {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL
                       FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

set route_time_limit  5400

# Clock nets route first and give way last, each held to this multiple of
# its bounding box's half perimeter plus the allowance.
set clock_route_stretch   1.5
set clock_route_allowance 10.0

# Detailed routing starts only above these slacks of the clock groups on
# global routes. They catch a tree or a repair gone wrong. Misses above
# them are left to the repair on extracted routes.
set route_setup_floor -500
set route_hold_floor  -200

# ----------------------------------------------------------------------------
# Repair on extracted routes
# ----------------------------------------------------------------------------
set routed_rounds     2
set routed_time_limit 2400


# ============================================================================
# settings.tcl
# Port partition layout settings
# ============================================================================

set design       smi_port
set macros       {fakeram7_128x64}
set sdc_func     constraints/smi_port.func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Standard cells (flops counted as their scan twins) and the SRAM over the
# core area
set utilization  0.54

# Core at the RTL freeze, since then a limit of the specification
set frozen_core  {284 1352}
set core_margin  1.08
set macro_halo   2.0
set tap_distance 24
set macro_orientations {R0}

# Side of each port, first match counts
set pin_sides {
    rx_data*  bottom
    rxclk     bottom
    rx_rst_n  bottom
    tx_data*  bottom
    req_*     top
    rsp_*     top
    cfg_*     top
    stat_*    top
    cclk      top
    crst_n    top
    scan_*    top
    test_mode top
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers M2-M6
set clock_layers  M4-M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row, M5 straps across the rows, M6 straps along
# them, pins on M6 for the top level. At 10.8 um between straps of one net the
# rails drop about 0.5 mV and the M5 straps about 2 mV, within the 1% of the
# partition's share.
set rail_width      0.018
set strap_pitch     10.8
set m5_strap_width  0.216
set m5_strap_gap    0.432
set m6_strap_width  0.288
set m6_strap_gap    0.576
set strap_offset    2.7
set sram_strap_pitch 5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 8 hold the cclk flops and chains 9 to 11 the rxclk flops, as
# the constraints give their budgets.
set max_chain_flops 600
set scan_groups {
    {cclk  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
            scan_in[5] scan_in[6] scan_in[7] scan_in[8]}
           {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
            scan_out[5] scan_out[6] scan_out[7] scan_out[8]}}
    {rxclk {scan_in[9] scan_in[10] scan_in[11]}
           {scan_out[9] scan_out[10] scan_out[11]}}
}
# First stages of sync_bits and reset_sync, which end no chain
set sync_first_stages {*.meta*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.62

# ----------------------------------------------------------------------------
# Release settings
# ----------------------------------------------------------------------------
# A later release of the partition names its own settings, which are read
# here and again after the closing settings.
if {[info exists ::env(PORT_RELEASE_SETTINGS)] && $::env(PORT_RELEASE_SETTINGS) ne ""} {
    source $::env(PORT_RELEASE_SETTINGS)
}

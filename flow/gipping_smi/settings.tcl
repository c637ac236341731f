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
set threads    4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Standard cells (flops counted as their scan twins) and SRAMs over the core
# less the partitions
set utilization   0.54
set aspect_ratio  2.0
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
set bank_depth    20.0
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
set sram_strap_pitch 5.4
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

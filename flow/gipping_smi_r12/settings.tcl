# ============================================================================
# settings.tcl
# Release 1.2 top level layout settings
# ============================================================================

# Release 1.2 keeps the released floorplan database (outline, partitions,
# SRAMs, pins, grid, regions and scan flops) and the trunk, and changes the
# placement, repair and chains.
source flow/gipping_smi/settings.tcl
source tools/layout_hooks_r12.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Denser than the released 0.62, so that the free crossbar logic packs
# closer to its banks and partitions
set place_density_r12 0.72

# Nets of the strip whose pins span more than bus_span are held to M4 to M7,
# where the wire has 12 to 20 ohm/um against 36 to 46 on M2 and M3. The strip
# runs from the partitions' pins on their top edge to the SRAM row's halo.
set bus_span     100.0
set bus_layers   M4-M7
set bus_strip_y0 81.9
set bus_strip_y1 134.28

# ----------------------------------------------------------------------------
# Placement repair
# ----------------------------------------------------------------------------
# Delay-optimal spacing of a BUFx4 repeater on M4 at SS
set repeater_spacing 137.0

# ----------------------------------------------------------------------------
# Mend on extracted routes
# ----------------------------------------------------------------------------
set eco_hold_margin     9
set eco_sram_hold_extra 6.0
set eco_skew_limit      9.0

# Hold buffers of the earlier stages are taken out ahead of the mend where
# their paths keep the margin without them (1), or all kept (0). A buffer
# is counted at eco_hold_buffer_delay, above the 17 ps that one held on
# average at FF in release 1.3's first layouts.
set eco_hold_unbuffer     0
set eco_hold_buffer_delay 20.0

# ----------------------------------------------------------------------------
# Release settings
# ----------------------------------------------------------------------------
# A later release that runs these stages names its own settings here.
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
    source $::env(RELEASE_SETTINGS)
}

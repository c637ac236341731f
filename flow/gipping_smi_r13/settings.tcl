# ============================================================================
# settings.tcl
# Release 1.3 top level layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Mend on extracted routes
# ----------------------------------------------------------------------------
# The tree and route stages mend hold on estimated routes and, at gated
# sinks, on the layout tool's own arrivals; in release 1.3's first layout
# the paths through their buffers kept 53 ps of hold slack on average at
# FF, against the 9 ps margin.
set eco_hold_unbuffer 1

# The mend's margin is raised, since the final timing read a scan pair
# between two gated branches 3.5 ps under this stage's own timing once its
# buffers were taken out (+5.5 ps at FF against the 9 ps margin).
set eco_hold_margin 12

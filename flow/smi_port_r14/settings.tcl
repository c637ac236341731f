# ============================================================================
# settings.tcl
# Release 1.4 partition layout settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The first layout of the gated partition took 2,571 hold buffers (6.4% of
# the cell area), 1,840 of them on scan inputs, so its chains are stitched
# again along the clock leaves after the tree.
set chains_along_leaves 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Stitched along the leaves, the first trial ended at +19.5 ps of setup at
# SS after detailed routing, 10 ps under its tree stage, so setup is
# repaired with more in hand than release 1.0's 10 ps.
set setup_margin 25

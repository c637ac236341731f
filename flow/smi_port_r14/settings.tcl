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

# Placed denser, the second trial's hold came out at +10.0 ps at FF, on the
# release's bound, so hold is repaired with 2 ps more in hand.
set hold_margin 17

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Chains along the leaves doubled the scan wire (7.1 to 14.2 mm from driver
# to scan input) and took the wire to 91,606 um. Placed denser, the logic
# and each leaf's flops pack closer.
set place_density 0.70

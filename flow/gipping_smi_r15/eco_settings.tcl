# ============================================================================
# eco_settings.tcl
# Release 1.5 settings of the mend on extracted routes
# ============================================================================

# ----------------------------------------------------------------------------
# Timing on extracted routes
# ----------------------------------------------------------------------------
# extract_parasitics alone leaves timing on the estimated wires, so the
# mend reads its extraction back before it repairs.
set eco_extracted_timing 1

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# The first layout of release 1.5 came out 30 ps short at SS on a reset path
# that the global routes had met. The layout tool's extraction reads paths
# about 10 ps slower than the final timing, and the release's goal is 40 ps.
set eco_setup_margin 30

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# On extracted wires, release 1.4's 12 ps margin left the first top at
# +10.6 ps at FF in the final timing, against the 7 ps goal, with 3,907 hold
# buffers (317 um2, goal 200 um2).
set eco_hold_margin 9

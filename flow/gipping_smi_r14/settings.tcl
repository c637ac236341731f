# ============================================================================
# settings.tcl
# Release 1.4 top level layout settings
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Release 1.3's repair sized 2,462 flops up to SDFHx4 to drive their loads,
# at 40% more clock energy a flop, where release 1.1 had buffers behind them.
# Kept out of placement repair alone, 2,014 came back in the chain stage's
# repair on the first layout, so every stage keeps them out.
set repair_flop_dont_use {*/SDFHx3_* */SDFHx4_*}

# ----------------------------------------------------------------------------
# Sink balance
# ----------------------------------------------------------------------------
# In release 1.3 the balance moved gates onto trunk tap nets, which doubled a
# tap's slew and left its registers 21 ps late, and kept a step that left an
# SRAM gate 60 ps early.
set sink_keep_taps  1
set sink_undo_worse 1

# ----------------------------------------------------------------------------
# Tap trim
# ----------------------------------------------------------------------------
# On the second layout the trunk taps' register means spread over 30 ps on
# the flat SS timing, while the tree stage had them within 10 ps on
# estimated wires. The routed balance trims a tap further off than half a
# delay buffer.
set tap_trim_limit 9.0

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The third layout met the skew goals at 12,094.4 um2 of cells, over the
# 11,800 um2 goal: on global routes the setup repair sized every cell
# together and added 4,336 buffers for 28 endpoints 15 ps short, and after
# detailed routing a round of repair for the margins on slew and load kept
# 2,507 buffers, where release 1.3's undid both rounds. The last stage
# repairs the limits themselves on extracted routes.
set route_setup_few_cells 1
set routed_rounds         0

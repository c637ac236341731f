# ============================================================================
# eco_settings.tcl
# Release 1.5 settings of the partition's hold mend
# ============================================================================

# ----------------------------------------------------------------------------
# Hold on extracted routes
# ----------------------------------------------------------------------------
# The first layout of release 1.5 held hold to 17 ps on global routes and
# signed off at +8.7 ps at FF, on the scan input of chain 1, under the
# release's 10 ps. The mend keeps 3 ps in hand over that.
set eco_extracted_timing  1
set eco_hold_margin       13
set eco_hold_buffer_share 30
set routed_time_limit     2400

# ============================================================================
# checks_bad_floorplan.tcl
# Channel limit below the floorplan's channels
# ============================================================================

# The partitions stand 12 um apart, so the floorplan check must fail on
# every channel between them.
set channel_limit 5.0

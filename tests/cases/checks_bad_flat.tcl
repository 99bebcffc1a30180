# ============================================================================
# checks_bad_flat.tcl
# Hold limit that no path meets
# ============================================================================

# Every hold path must then keep 500 ps of slack at FF, so the flat timing
# check must fail on hold.
set hold_limit 500.0

# ============================================================================
# checks_bad_clocks.tcl
# Partition latency spread of zero
# ============================================================================

# The mean latencies of four placements never agree exactly, so the clock
# check must fail on their spread.
set partition_spread_limit 0.0

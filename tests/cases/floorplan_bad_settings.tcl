# ============================================================================
# floorplan_bad_settings.tcl
# Deliberately wrong partition settings for the floorplan check
# ============================================================================

# Every value below breaks a partition target, and the floorplan check must
# fail on each: utilization above 54%, no keep-out around the macros, and
# signal routing on M7.
set routed_utilization 0.70
set halo               0.0
set_routing_layers -signal M2-M7 -clock M4-M7

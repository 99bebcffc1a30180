# ==============================================================================
# guides.tcl
# Global routes made again on the final placement, for detailed routing
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/grt_util.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Why the routes are made again
# ------------------------------------------------------------------------------
# The electrical and hold stages reroute incrementally. After the electrical
# stage alone (ties, its legalization and incremental routes), 36,911 of the
# top's 103,405 nets had new guides, and those had moved from M4 to M7 down
# to M2 and M3 (M2 +23% and M3 +24% of guide length, M5 -56%, M6 and M7
# nearly none; scripts/probe/guides.tcl and guide_layers.py on the two
# databases). The first detailed pass on them read 30,133 violations at 30%
# of the die against 16,348 on the first global routes, and 39,041 after
# the hold chains. Routing every net again with the settings of grt.tcl
# gives the detailed router guides of the same kind as the first global
# routes (16,367 at 30% with the hold chains, top_route_11).
set_routing_reserve
global_route -congestion_iterations 10 \
  -congestion_report_file $reports/7_guides_congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/7_guides.rpt
report_stage_summary $reports/7_guides_summary.txt [expr {[clock seconds] - $started}]

write_db $results/7_guides.odb

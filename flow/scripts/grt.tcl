# ==============================================================================
# grt.tcl
# Global routing and setup repair on routed estimates
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# M2 and M3 carry the pin access of the dense rows, so they keep more
# reserve than the upper layers. At the top, clock nets take M4 to M7, whose
# resistance is near the M5 that the tree was built for; on the default
# layers the trunk's east branches ran on M2 and M3 and reached 187 ps of
# slew. Both are set by set_routing_reserve (grt_util.tcl).
source $::env(FLOW_SCRIPTS)/grt_util.tcl
set_routing_reserve

# The tree builder gives double spacing to the root net of every gated
# branch too (about 580 at the top). With overflow left, global routing
# takes that rule off one net at a time and starts its passes again, which
# at the top cost an hour a net, so every clock net loses it here except
# the top's placed trunk.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match clock_trunk_* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}

# Pin access is left to the detailed router: at the top it took 11.5 minutes
# on eight threads here and again there.
global_route -congestion_iterations 10 \
  -congestion_report_file $reports/7_grt_congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/7_grt_before_repair.rpt

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
# GRT_SETUP_MARGIN keeps a margin for the routed wires, which the partition's
# long conflict-table nets read 15 to 30 ps slower than these estimates.
set grt_setup_margin 0
if {[info exists ::env(GRT_SETUP_MARGIN)]} {
  set grt_setup_margin $::env(GRT_SETUP_MARGIN)
}

# At the top this repair ran for half an hour and then stopped on the
# overflow left by the first routing (run top_route_1, before
# -allow_congestion was given here), so the top skips it (GRT_REPAIR=0) and
# leaves its timing to a repair on the routed database.
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
  global_route -start_incremental
  repair_design
  # No gate cloning: at the top it cloned a write-bus lane's clock gate
  # (top_place_7), and the tree clocked the clone's lane 290 ps late.
  hold_clock_cells $block
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(REPAIR_PASSES) -skip_last_gasp -verbose -skip_gate_cloning
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_grt_congestion_repair.rpt
}

estimate_parasitics -global_routing
report_stage_timing $reports/7_grt.rpt
report_clock_sinks $block $reports/7_grt_latency.txt
report_stage_summary $reports/7_grt_summary.txt [expr {[clock seconds] - $started}]

write_db $results/7_grt.odb

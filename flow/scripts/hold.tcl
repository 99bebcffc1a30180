# ==============================================================================
# hold.tcl
# Hold repair at SS and FF on global routes, and antennas
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl

set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# ------------------------------------------------------------------------------
# Hold delay in front of each failing endpoint (HOLD_CHAINS=1, hold_util.tcl)
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/hold_util.tcl
if {[info exists ::env(HOLD_CHAINS)] && $::env(HOLD_CHAINS)} {
  # The placer's grid must exist before a buffer is inserted at a location
  source $::env(FLOW_SCRIPTS)/grt_util.tcl
  set_routing_reserve
  detailed_placement
  estimate_parasitics -global_routing
  global_route -start_incremental
  hold_chains BUFx2_ASAP7_75t_R 10 40 8 $reports/7_hold_chains.txt
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_hold_congestion.rpt
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# Both corners are loaded, so that a buffer for FF is also checked at SS. The
# margin covers flat timing, which read hold inside a partition 4 to 6 ps
# worse than the partition alone. A level whose constraints take
# PORT_HOLD_MARGIN is repaired with its inputs that much earlier, because the
# estimates below read the long nets from the input buffers up to 31 ps
# slower than extraction (slice_route_2).
if {[info exists ::env(HOLD_CHAINS)] && $::env(HOLD_CHAINS)} {
  puts "Hold repair: left to the chains above"
} else {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_hold_congestion.rpt
}

# The reports use the constraints as sign-off reads them
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  unset ::env(PORT_HOLD_MARGIN)
  read_sdc $::env(SDC_FILE)
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports at SS and FF
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage_timing $reports/7_hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/7_hold.rpt
report_stage_summary $reports/7_hold_summary.txt [expr {[clock seconds] - $started}]

write_db $results/7_hold.odb

# ==============================================================================
# route.tcl
# Detailed routing and antenna repair
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# The routing layers come from the floorplan (set_routing_layers). The top
# stops earlier than the partition, where the last iterations of a crowded
# layout gain little and the violations left go to an ECO.
set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
# ROUTE_DRC_STEP writes the router's markers every that many passes
# (8_route_drc.rpt-N.rpt), so that a long route can be read while it runs.
set step_args {}
if {[info exists ::env(ROUTE_DRC_STEP)]} {
  set step_args [list -drc_report_iter_step $::env(ROUTE_DRC_STEP)]
}
detailed_route \
  -output_drc $reports/8_route_drc.rpt \
  -output_maze $reports/8_route_maze.log \
  -droute_end_iter $iterations \
  {*}$step_args \
  -verbose 1

# Antenna repair reroutes the nets it touches
# ANTENNA_ROUNDS bounds the repair rounds, each with its own detailed routing.
set antenna_rounds 3
if {[info exists ::env(ANTENNA_ROUNDS)]} {
  set antenna_rounds $::env(ANTENNA_ROUNDS)
}
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  repair_antennas
  detailed_route \
    -output_drc $reports/8_route_drc.rpt \
    -droute_end_iter $iterations
  incr rounds
}
check_antennas -report_file $reports/8_route_antennas.rpt
report_stage_summary $reports/8_droute_summary.txt [expr {[clock seconds] - $started}]

write_db $results/8_droute.odb

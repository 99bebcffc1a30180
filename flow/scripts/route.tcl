# ==============================================================================
# route.tcl
# Detailed routing, fill and the final database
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

# The routing layers come from the floorplan (set_routing_layers)
detailed_route \
  -output_drc $reports/8_route_drc.rpt \
  -output_maze $reports/8_route_maze.log \
  -droute_end_iter 64 \
  -verbose 1

# Antenna repair reroutes the nets it touches
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route \
    -output_drc $reports/8_route_drc.rpt \
    -droute_end_iter 64
  incr rounds
}
check_antennas -report_file $reports/8_route_antennas.rpt
write_db $results/8_droute.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Rows carry the implant of the cells on them, so each threshold needs its
# own fillers.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_timing $reports/8_route.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/8_route.rpt
report_stage_summary $reports/8_route_summary.txt [expr {[clock seconds] - $started}]

write_db $results/8_route.odb
write_def $results/8_route.def
write_verilog $results/8_route.v
write_spef $results/8_route.spef

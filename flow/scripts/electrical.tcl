# ==============================================================================
# electrical.tcl
# Ties, long nets and slew repaired on global routes
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# ------------------------------------------------------------------------------
# Electrical repair on global routes
# ------------------------------------------------------------------------------
# The top skips the whole repair of grt.tcl (GRT_REPAIR=0), and on its global
# routes it read 697 nets longer than the wire limit, slews of 380 to 451 ps
# into the write-bus line gates' enables, and 1,288 ps at the far pins of a
# single tie-low cell of the crossbar that fed constant registers of all four
# slices along the column. The ties get one cell near each load, and the long
# nets repeaters, with the clock cells held; unlike setup repair here, this
# takes about two minutes at the top.
hold_clock_cells $block
global_route -start_incremental
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$tie_cell] 0]
  if {$lib_cell eq ""} {
    error "no Liberty cell $tie_cell"
  }
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0.5 $library/$tie_cell/$tie_port
}
estimate_parasitics -global_routing
repair_design {*}[wire_length_limit]
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_electrical_congestion.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/7_electrical.rpt
report_stage_timing $reports/7_electrical_timing.rpt
report_stage_summary $reports/7_electrical_summary.txt [expr {[clock seconds] - $started}]

write_db $results/7_electrical.odb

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
# Electrical repair on global routes (GRT_DESIGN_REPAIR=1)
# ------------------------------------------------------------------------------
# The top skips the whole repair of grt.tcl (GRT_REPAIR=0), and on its global
# routes it read 697 nets longer than the wire limit, slews of 380 to 451 ps
# into the write-bus line gates' enables, and 1,288 ps at the far pins of a
# single tie-low cell of the crossbar that fed constant registers of all four
# slices along the column. The ties get one cell near each load, and the long
# nets repeaters, with the clock cells held; unlike setup repair here, this
# takes about two minutes at the top.
if {[info exists ::env(GRT_DESIGN_REPAIR)] && $::env(GRT_DESIGN_REPAIR)} {
  source $::env(FLOW_SCRIPTS)/clock_util.tcl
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
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_hold_congestion_design.rpt
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators > $reports/7_hold_electrical.rpt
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
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_hold_congestion.rpt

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

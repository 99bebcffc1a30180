# ==============================================================================
# finish.tcl
# Fill, final database and extracted parasitics
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl

set block [ord::get_db_block]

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
# Final database
# ------------------------------------------------------------------------------
# Extraction drops the router's patch shapes from the wires, so the database,
# DEF and netlist are written before it.
write_db $results/8_route.odb
write_def $results/8_route.def
write_verilog $results/8_route.v

# ------------------------------------------------------------------------------
# Extraction and reports at SS
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef

# Extraction does not annotate the timer, so the reports below read the
# SPEF back. Without it the partition's report showed no wire load and
# 100 ps more slack than sign-off.
read_spef $results/8_route.spef

report_stage_timing $reports/8_route.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/8_route.rpt
report_stage_summary $reports/8_route_summary.txt [expr {[clock seconds] - $started}]

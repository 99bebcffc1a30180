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
# Names
# ------------------------------------------------------------------------------
# Verilog gives instances and nets one name space, so a net that bears an
# instance's name stops the netlist readers. The clock feeds of clock_util.tcl
# had such names up to commit 91775cb (top_route_1).
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    set new_name "${name}_net"
    if {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
      error "no free name for net $name"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "Renamed $renamed nets that bore an instance's name"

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

# ==============================================================================
# place.tcl
# Timed placement, repair and legalization
# ==============================================================================

set started [clock seconds]
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage_timing $reports/5_place_global.rpt

# ------------------------------------------------------------------------------
# Electrical and setup repair
# ------------------------------------------------------------------------------
# Scan enable is held by case analysis, which hides its 4,000-odd loads from
# the repair. It is freed for the electrical repair alone, so that it gets a
# buffer tree, and held again for setup repair in the functional mode.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS)

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

# ------------------------------------------------------------------------------
# Reports at SS
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing $reports/5_place.rpt
report_stage_summary $reports/5_place_summary.txt [expr {[clock seconds] - $started}]

write_db $results/5_place.odb

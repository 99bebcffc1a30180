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
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $place_pad -pad_right $place_pad

# Logic of late input ports pulled toward them (PULL_PORTS, with PULL_DEPTH
# levels and PULL_SHARE of the way to the registers they select, see
# place_util.tcl) before the repair buffers its fanout
if {[info exists ::env(PULL_PORTS)] && $::env(PULL_PORTS) ne ""} {
  source $::env(FLOW_SCRIPTS)/place_util.tcl
  set pull_report $reports/5_place_pull.txt
  close [open $pull_report w]
  foreach port $::env(PULL_PORTS) {
    pull_port_cone [ord::get_db_block] $port $::env(PULL_DEPTH) $::env(PULL_SHARE) $pull_report
  }
  detailed_placement
}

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
repair_design {*}[wire_length_limit]
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# SLVT may be at most 28% of the cells. Synthesis uses none, and should the
# repair so far have used a quarter, SLVT is barred from setup repair, which
# keeps room for the clock tree and the hold buffers.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
puts [format "SLVT share before setup repair: %.1f%%" [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.25 * $cells} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# The built clock tree costs the partition about 60 ps of setup slack (skew,
# the clock gates' early edge and the derate on the clock paths), and repair
# after the tree is slow, so the repair here keeps a margin for it.
estimate_parasitics -placement
# No gate cloning: at the top it cloned a write-bus lane's clock gate
# (top_place_7), and the tree clocked the clone's lane 290 ps late.
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -setup_margin $::env(SETUP_MARGIN) -skip_gate_cloning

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

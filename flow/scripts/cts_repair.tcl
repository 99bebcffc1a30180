# ==============================================================================
# cts_repair.tcl
# Setup repair at SS with the built clock tree
# ==============================================================================

# Setup repair runs in a session of its own. In the session that built the
# tree it made no progress in ten minutes, and with FF loaded as well too.
# Hold is repaired after global routing.
set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/scan_order.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan order by clock leaf
# ------------------------------------------------------------------------------
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER)} {
  order_chains_by_leaf $block $results/4_scan_chains.txt $results/6_scan_chains.txt
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# The gate copies share their enable net, which needs buffers for its new
# fan-out before setup can be judged. Scan enable is freed for the
# electrical repair, since the copies take it without a buffer and case
# analysis hides their loads.
hold_clock_cells $block
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design {*}[wire_length_limit]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
# No gate cloning: at the top it cloned a write-bus lane's clock gate
# (top_place_7), and the tree clocked the clone's lane 290 ps late.
repair_timing -setup -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(REPAIR_PASSES) -skip_last_gasp -verbose -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports at SS
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing $reports/6_cts.rpt
report_clock_sinks $block $reports/6_cts_latency.txt
report_stage_summary $reports/6_cts_summary.txt [expr {[clock seconds] - $started}]

# Netlist and estimated parasitics for the flat clock check
estimate_parasitics -placement -spef_file $results/6_cts.spef
write_verilog $results/6_cts.v

write_db $results/6_cts.odb

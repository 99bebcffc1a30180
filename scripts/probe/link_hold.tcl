# ==============================================================================
# link_hold.tcl
# Probe: the hold path into one link slot register and into pool bank 0 on
# global routes, with the clock paths expanded. Run with the flow's stage
# environment (open.tcl) and TIMING_CORNER=FF.
# ==============================================================================
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
estimate_parasitics -global_routing
report_checks -path_delay min -to {u_link/g_slot[0].u_data/q[101]$_DFF_P_/D} -format full_clock_expanded -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -to {u_pool/g_bank[0].u_sram/g_128x64.u_macro/*} -format full_clock_expanded -digits 1

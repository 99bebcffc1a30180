# ==============================================================================
# abstract_lib.tcl
# Partition timing view at one corner
# ==============================================================================

source $::env(FLOW_SCRIPTS)/open.tcl

# The SDC is read with PORT_DRIVER=none, since the view would otherwise carry
# the driving cell's delay into every arc and the top would count it again.
# One corner is loaded a session, so the view's clock-to-output is its own.
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

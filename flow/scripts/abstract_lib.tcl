# ==============================================================================
# abstract_lib.tcl
# Partition timing view and clock latency at one corner
# ==============================================================================

# The routed partition is read with its tree and extracted parasitics. CI
# writes the views from the placed partition, with ideal clocks and
# estimated wires.
set routed [string match 8_route* $::env(STAGE_INPUT)]
set ::clock_tree_built $routed
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

# The SDC is read with PORT_DRIVER=none, since the view would otherwise carry
# the driving cell's delay into every arc and the top would count it again.
# One corner is loaded a session, so the view's clock-to-output is its own.
if {$routed} {
  read_spef $results/8_route.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# The latency from the clock pin to the flops and to the register files goes
# into the partition's budget and sets the top's offset for its clock pin.
report_clock_sinks [ord::get_db_block] $results/${design}_latency_$corner.txt

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

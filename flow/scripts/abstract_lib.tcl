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

# ------------------------------------------------------------------------------
# Session checks
# ------------------------------------------------------------------------------
# A second corner's Liberty or a driving cell on the inputs would go into
# every arc of the view, so the view is not written with either.
foreach lib [get_libs *] {
  if {[regexp {_(SS|TT|FF)_} [$lib name] -> lib_corner] && $lib_corner ne $corner} {
    error "[$lib name] is loaded in the $corner session"
  }
}

set session_sdc $reports/abstract_$corner.sdc
write_sdc $session_sdc
set sdc_file [open $session_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[string match *set_driving_cell* $sdc_text]} {
  error "the inputs carry a driving cell; write the view with PORT_DRIVER=none"
}

# The latency from the clock pin to the flops and to the register files goes
# into the partition's budget and sets the top's offset for its clock pin.
report_clock_sinks [ord::get_db_block] $results/${design}_latency_$corner.txt

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

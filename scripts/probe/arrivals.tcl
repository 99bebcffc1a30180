# ==============================================================================
# arrivals.tcl
# Probe: clock arrival (late and early) at every flop clock pin of a database
# on global routes, with the number of delay buffers, gates and other cells on
# its clock path. Run with the flow's stage environment (open.tcl), a corner
# in TIMING_CORNER and the output file in OUT.
# ==============================================================================
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
estimate_parasitics -global_routing
set out [open $::env(OUT) w]
foreach pin [flop_clock_pins] {
  # walk the clock net back to the root, counting delay buffers and gates
  set iterm [sta::sta_to_db_pin $pin]
  set ndelay 0; set ngate 0; set nbuf 0
  set net [$iterm getNet]
  for {set i 0} {$i < 40 && $net ne "NULL"} {incr i} {
    set drv [net_driver $net]
    if {$drv eq "NULL"} break
    set inst [$drv getInst]
    set m [[$inst getMaster] getName]
    if {[string match clock_delay_* [$inst getName]]} {incr ndelay} elseif {[string match ICG* $m]} {incr ngate} else {incr nbuf}
    set in [$inst findITerm A]
    if {$in eq "NULL"} {set in [$inst findITerm CLK]}
    if {$in eq "NULL"} break
    set net [$in getNet]
  }
  puts $out "[get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]] [format %.1f [get_property $pin arrival_min_rise]] $ndelay $ngate $nbuf"
}
close $out

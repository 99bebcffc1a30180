# ==============================================================================
# late_leaves.tcl
# Probe: flops clocked later than 480 ps on placement estimates, counted by
# the clock driver of their net, with its cell, place and arrival. Run with
# the flow's stage environment (open.tcl).
# ==============================================================================
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
estimate_parasitics -placement
set counts [dict create]
set n 0
foreach pin [flop_clock_pins] {
  set a [get_property $pin arrival_max_rise]
  if {$a > 480.0} {
    incr n
    set net [get_nets -of_objects $pin]
    set drv [get_full_name [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
    dict incr counts $drv
  }
}
puts "flops over 480 ps: $n"
foreach {d c} [dict get $counts] { lappend rows [list $c $d] }
foreach r [lsort -integer -decreasing -index 0 $rows] {
  set d [lindex $r 1]
  set inst [get_cells -of_objects [get_pins $d]]
  set it [sta::sta_to_db_inst $inst]
  set b [$it getBBox]
  puts [format "%5d %-50s %s (%.1f, %.1f) arr %.1f" [lindex $r 0] $d [get_property $inst ref_name] [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}] [get_property [get_pins $d] arrival_max_rise]]
}

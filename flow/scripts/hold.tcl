# ==============================================================================
# hold.tcl
# Hold repair at SS and FF on global routes, and antennas
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl

set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# ------------------------------------------------------------------------------
# Hold delay in front of each failing endpoint (HOLD_CHAINS=1)
# ------------------------------------------------------------------------------
# At the top, repair_timing -hold ran for an hour on the global routes of
# top_grt_10 without finishing its first report line: 2,812 endpoints
# failed at SS or FF (input-port registers, scan inputs and the pool
# banks' write pins, which want about 50 ps at every corner). Each failing
# endpoint gets its own chain of buffers at its cell, one at a time, until
# its hold slack reaches the target at both corners, while its setup slack
# stays above KEEP; a chain stops at LIMIT buffers. On that database this
# put 361 buffers (15.4 ps each) before the worst 60 endpoints in 8.6 s.
# In the session of the electrical repair (electrical.tcl) the same chains
# placed about 30 endpoints a minute, for a cause not found, and in that
# repair after the chains repair_design stopped with RSZ-0074 (a net's
# global route reached 13 of its 14 pins), so the two are stages of their
# own, the electrical repair first.
proc hold_chains {cell target keep limit report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set inserted 0
  set met 0
  set setup_bound 0
  set at_limit 0
  set started [clock milliseconds]
  set out [open $report w]
  puts $out "# Hold chains: endpoint, buffers, hold slack before and after, setup slack after (ps)"
  set ports 0
  foreach name $ends {
    # Output ports are left to repair_timing
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr ports
      continue
    }
    # At the pin, since a bank's pins stand on its edge, far from its origin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set before [get_property $pin slack_min]
    set count 0
    while 1 {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $target} {
        incr met
        break
      }
      if {$setup < $keep} {
        incr setup_bound
        break
      }
      if {$count >= $limit} {
        incr at_limit
        break
      }
      insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
        -buffer_name hold_chain -net_name hold_chain_net
      incr count
      incr inserted
      set pin [get_pins $name]
    }
    puts $out [format "%-60s %2d %8.1f %8.1f %8.1f" $name $count $before $hold $setup]
  }
  set line [format "%d endpoints under %s ps: %d buffers, %d met, %d stopped by setup, %d at %d buffers, %d output ports left, %.1f s" \
    [llength $ends] $target $inserted $met $setup_bound $at_limit $limit $ports [expr {([clock milliseconds] - $started) / 1000.0}]]
  puts $out "# $line"
  close $out
  puts "Hold chains: $line"
}

if {[info exists ::env(HOLD_CHAINS)] && $::env(HOLD_CHAINS)} {
  # The placer's grid must exist before a buffer is inserted at a location
  detailed_placement
  estimate_parasitics -global_routing
  global_route -start_incremental
  hold_chains BUFx2_ASAP7_75t_R 10 40 8 $reports/7_hold_chains.txt
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_hold_congestion.rpt
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# Both corners are loaded, so that a buffer for FF is also checked at SS. The
# margin covers flat timing, which read hold inside a partition 4 to 6 ps
# worse than the partition alone. A level whose constraints take
# PORT_HOLD_MARGIN is repaired with its inputs that much earlier, because the
# estimates below read the long nets from the input buffers up to 31 ps
# slower than extraction (slice_route_2).
if {[info exists ::env(HOLD_CHAINS)] && $::env(HOLD_CHAINS)} {
  puts "Hold repair: left to the chains above"
} else {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_hold_congestion.rpt
}

# The reports use the constraints as sign-off reads them
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  unset ::env(PORT_HOLD_MARGIN)
  read_sdc $::env(SDC_FILE)
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports at SS and FF
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage_timing $reports/7_hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/7_hold.rpt
report_stage_summary $reports/7_hold_summary.txt [expr {[clock seconds] - $started}]

write_db $results/7_hold.odb

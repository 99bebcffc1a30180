# ==============================================================================
# hold_util.tcl
# Hold chains before failing endpoints, for the hold and ECO stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Hold delay in front of each failing endpoint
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

# ------------------------------------------------------------------------------
# Hold buffers beyond the need, on paths that fail setup
# ------------------------------------------------------------------------------
# The partition's hold repair ran on global-route estimates with its inputs
# 15 ps early (PORT_HOLD_MARGIN) and a 10 ps margin, and left seven hold
# buffers between birsp_in_data[8] and its register: on the routed
# parasitics hold there is met by 66.0 ps at FF while setup fails by
# -41.7 ps at SS, where each of those buffers costs about 36 ps
# (slice_route_3). For each endpoint that fails setup, the hold buffers
# (instances named hold*) that drive it alone are swapped to the SLVT cell
# of the same outline, nearest the endpoint first, while its hold slack
# stays at or above TARGET at every loaded corner; the swap that breaks the
# target is undone. The cells keep their places and wires. Taking the
# buffers out instead stopped the ECO with a fault in the global router's
# net removal (remove_buffers in an incremental routing).
proc trim_hold_buffers {fast_cell target report} {
  set fast [lindex [get_lib_cells */$fast_cell] 0]
  if {$fast eq ""} {
    error "no Liberty cell $fast_cell"
  }
  set out [open $report w]
  puts $out "# Hold buffers swapped: endpoint, buffers swapped, setup slack before and after, hold slack after (ps)"
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_pins -quiet [get_full_name $end]] ne ""} {
      lappend ends [get_full_name $end]
    }
  }
  set swapped_total 0
  set started [clock milliseconds]
  foreach name $ends {
    set pin [get_pins $name]
    set setup_before [get_property $pin slack_max]
    set swapped 0
    set load $pin
    while 1 {
      set net [get_nets -quiet -of_objects $load]
      if {$net eq ""} {
        break
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {[llength $drivers] != 1 || [llength $loads] != 1} {
        break
      }
      set buffer [get_cells -of_objects $drivers]
      if {![regexp {^hold[0-9]+$} [get_full_name $buffer]]} {
        break
      }
      set master [get_property $buffer ref_name]
      if {$master ne $fast_cell} {
        replace_cell $buffer $fast
        if {[get_property $pin slack_min] < $target} {
          replace_cell $buffer [lindex [get_lib_cells */$master] 0]
          break
        }
        incr swapped
      }
      set load [get_pins -of_objects $buffer -filter "direction==input"]
    }
    if {$swapped} {
      incr swapped_total $swapped
      puts $out [format "%-60s %2d %8.1f %8.1f %8.1f" $name $swapped $setup_before \
        [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  set line [format "%d endpoints failing setup: %d hold buffers swapped to %s, %.1f s" \
    [llength $ends] $swapped_total $fast_cell [expr {([clock milliseconds] - $started) / 1000.0}]]
  puts $out "# $line"
  close $out
  puts "Hold trim: $line"
}

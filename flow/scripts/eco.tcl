# ==============================================================================
# eco.tcl
# Timing and electrical ECO on a routed level (stage 8_eco, before finish.tcl),
# or on the global routes before detailed routing (ECO_SPEF=none with
# ECO_NAME=7_eco, the top's stage 7_eco)
# ==============================================================================
# Switches (1 or 0): ECO_GATE_SWAP and ECO_SPLIT (the partition's clock-gate
# Vt swaps and load splits, default 0), ECO_SETUP (default 1), ECO_HOLD_CHAINS
# (hold by chains before each failing endpoint, hold_util.tcl, default 0:
# repair_timing -hold), ECO_TRIM_HOLD (hold buffers beyond the need swapped
# to SLVT on paths that fail setup, hold_util.tcl, default 0) and ECO_DESIGN
# (electrical repair with scan enable freed, default 0), ECO_CLOCK_SINKS and
# ECO_EARLY_LAUNCH (clock pins moved to other leaves, default 0) and
# ECO_PORT_SKEW (leaves of early port registers one threshold slower,
# default 0); ECO_ROUTE=0 stops before detailed routing.

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/hold_util.tcl

set block [ord::get_db_block]

proc eco_switch {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# insert_buffer at a location needs the placer's grid; every cell is locked
# while the grid is built, so nothing moves.
proc build_placer_grid {block} {
  set statuses {}
  foreach inst [$block getInsts] {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $statuses {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
# The extraction rules hold one corner, so one SPEF serves SS and FF alike,
# as it does at sign-off. The routed input is extracted in a session of its
# own (extract.tcl): extraction drops the router's patch shapes from the
# wires, and an ECO that extracted in its own session left the partition's
# router 518,184 violations to mend.
# Before detailed routing (ECO_SPEF=none) the same edits are made on the
# global routes' estimate, and the stage's files take the name ECO_NAME
# (default 8_eco) with its database ${ECO_NAME}_grt.odb.
set eco_name [eco_switch ECO_NAME 8_eco]
set spef [file rootname $results/$::env(STAGE_INPUT)].spef
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
}
if {$spef ne "none" && ![file exists $spef]} {
  error "no extracted parasitics $spef"
}

proc read_corner_spef {corners file} {
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}

if {$spef eq "none"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      error "ECO_SPEF=none on a database with detailed routes ([$net getName])"
    }
  }
  estimate_parasitics -placement
} else {
  read_corner_spef $corners $spef
}
report_stage_timing $reports/${eco_name}_before.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/${eco_name}_before.rpt

# ------------------------------------------------------------------------------
# Layout before the edits
# ------------------------------------------------------------------------------
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set cells_before [instance_state $block]
set pins_before  [net_pins $block]

# Same reserve as the first global route, so that rerouted nets keep to it
source $::env(FLOW_SCRIPTS)/grt_util.tcl
set_routing_reserve

# ------------------------------------------------------------------------------
# Repair settings
# ------------------------------------------------------------------------------
# The placement estimate of a changed net read 15 to 18 ps short of its
# routed wire on a 23-load net, so setup is repaired to a margin above that.
set setup_margin 20
set hold_margin  10
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# ------------------------------------------------------------------------------
# Clock gates with a failing enable
# ------------------------------------------------------------------------------
# The RwD input gates sit 95 to 114 um from the port that drives their
# enable, and a stronger enable driver lost 5 ps to its own input load. A
# gate one threshold faster gained 18 ps of enable slack at SS, and its root
# buffer one threshold slower gives back most of the delay that the gate
# loses. The pair is swapped where the gated branch's latency moves by no
# more than the tolerance below and the branch stays inside the latency
# table's range, which the top's tree was built to. Both cells keep their
# outlines and their wires.
set gate_tolerance 5.0
if {[info exists ::env(ECO_GATE_TOLERANCE)]} {
  set gate_tolerance $::env(ECO_GATE_TOLERANCE)
}

proc other_vt {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# Clock sinks behind a gate, through its branch's buffers
proc gated_sinks {gate} {
  set sinks {}
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction==input"]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend next {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
        }
      } else {
        lappend sinks $pin
      }
    }
    set pins $next
  }
  return $sinks
}

# The tree's cells are held since the tree stage, so each swap frees the
# cell for the moment.
proc swap_master {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $cell [lindex [get_lib_cells $master] 0]
  $inst setDoNotTouch $held
}

proc pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

set repair_stops {}
set gate_swaps {}
if {[eco_switch ECO_GATE_SWAP 0]} {
  set table_pins [concat [flop_clock_pins] [clock_pins_of fakeregfile* wclk] [clock_pins_of fakeregfile* rclk]]
  set table [lsort -real [pin_arrivals $table_pins]]
  set earliest [expr {[lindex $table 0] - 0.5}]
  set latest   [expr {[lindex $table end] + 0.5}]

  foreach gate [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] {
    set name [get_full_name $gate]
    set enable [get_pins -quiet $name/ENA]
    set slack [get_property $enable slack_max]
    if {![string is double -strict $slack] || $slack >= 0} {
      continue
    }
    set faster [other_vt [get_property $gate ref_name] -1]
    set roots {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction==input"] {
      set root [get_cells -of_objects $pin]
      set slower [other_vt [get_property $root ref_name] 1]
      if {![string match BUF* [get_property $root ref_name]] || $slower eq ""} {
        set roots {}
        break
      }
      lappend roots [list $root [get_property $root ref_name] $slower]
    }
    if {$faster eq "" || ![llength $roots]} {
      continue
    }

    set sinks [gated_sinks $name]
    set before [pin_arrivals $sinks]
    set master [get_property $gate ref_name]
    swap_master $gate $faster
    foreach entry $roots {
      swap_master [lindex $entry 0] [lindex $entry 2]
    }
    set after [pin_arrivals $sinks]
    set shift 0.0
    foreach early $before late $after {
      if {abs($late - $early) > abs($shift)} {
        set shift [expr {$late - $early}]
      }
    }
    set after [lsort -real $after]
    set inside [expr {[lindex $after 0] >= $earliest && [lindex $after end] <= $latest}]
    set new_slack [get_property $enable slack_max]
    set line [format "%-36s enable %.1f -> %.1f ps, branch %+.1f ps" $name $slack $new_slack $shift]
    if {$new_slack <= $slack || abs($shift) > $gate_tolerance || !$inside} {
      swap_master $gate $master
      foreach entry $roots {
        swap_master [lindex $entry 0] [lindex $entry 1]
      }
      if {!$inside} {
        append line ", outside the latency table"
      }
      puts "gate kept: $line"
    } else {
      puts "gate swapped: $line"
      lappend gate_swaps $line
    }
  }
}

# ------------------------------------------------------------------------------
# Clock leaves swapped by slack (ECO_CLOCK_SKEW, default 0)
# ------------------------------------------------------------------------------
# After routing, the worst setup paths of the partition ran from registers
# of a late gated branch into registers of an early leaf (slice_route_6:
# rwd_header[36] clocked at 318.3 ps into u_rwd_queue/spare_data[58] at
# 262.1 ps, -32.5 ps). The leaf buffers that clock the failing endpoints
# are tried one threshold slower, and those that clock their startpoints one
# threshold faster. A swap keeps the cell's outline, pins and wires, and is
# kept only where it lowers the total negative setup slack by more than
# 0.5 ps, leaves the worst setup slack no worse and the worst hold slack
# (all loaded corners) at ECO_SKEW_HOLD_FLOOR ps or better; the hold chains
# below mend endpoints under their margin. A swap is also kept only where no
# flop that the leaf clocks ends later than the latest flop, or earlier than
# the earliest, before the swaps: 61 slower leaves in slice_route_10 spread
# the partition's flop arrivals at SS from 44.2 ps (slice_route_9) to
# 57.3 ps, and that spread adds to the skew of both levels.
proc leaf_flop_arrivals {cell} {
  set values {}
  set out [get_pins -quiet -of_objects $cell -filter "direction==output"]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction==input"] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return $values
}

proc leaf_buffer_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match BUF* [get_property $cell ref_name]]} {
      return $cell
    }
  }
  return ""
}

set skew_swaps {}
if {[eco_switch ECO_CLOCK_SKEW 0]} {
  set skew_started [clock seconds]
  set hold_floor -5.0
  if {[info exists ::env(ECO_SKEW_HOLD_FLOOR)]} {
    set hold_floor $::env(ECO_SKEW_HOLD_FLOOR)
  }
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
    set end_pin   [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    set capture [get_property $path endpoint_clock_pin]
    if {$capture ne ""} {
      set buffer [leaf_buffer_of $capture]
      if {$buffer ne "" && ![dict exists $candidates [get_full_name $buffer]]} {
        dict set candidates [get_full_name $buffer] 1
      }
    }
    if {[get_property $start_pin direction] eq "input" && [string match */CLK [get_full_name $start_pin]]} {
      set buffer [leaf_buffer_of $start_pin]
      if {$buffer ne "" && ![dict exists $candidates [get_full_name $buffer]]} {
        dict set candidates [get_full_name $buffer] -1
      }
    }
  }
  set tns   [total_negative_slack -max]
  set wns   [worst_slack -max]
  set whold [worst_slack -min]
  set arrivals {}
  foreach pin [flop_clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest   [lindex $arrivals end]
  puts [format "Clock leaves: %d candidates, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, flops %.1f to %.1f ps" \
    [dict size $candidates] $wns $tns $whold $earliest $latest]
  dict for {name step} $candidates {
    set cell   [get_cells $name]
    set master [get_property $cell ref_name]
    set other  [other_vt $master $step]
    if {$other eq "" || [get_lib_cells -quiet $other] eq ""} {
      continue
    }
    # The tree's cells are held since the tree stage
    set inst [$block findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell [lindex [get_lib_cells $other] 0]
    set new_tns   [total_negative_slack -max]
    set new_wns   [worst_slack -max]
    set new_hold  [worst_slack -min]
    set line [format "%-40s %s -> %s: TNS %.1f -> %.1f ps, WNS %.1f -> %.1f ps, hold %.1f ps" \
      $name $master $other $tns $new_tns $wns $new_wns $new_hold]
    set leaf_arrivals [lsort -real [leaf_flop_arrivals $cell]]
    set in_range 1
    if {[llength $leaf_arrivals]
        && ([lindex $leaf_arrivals end] > $latest || [lindex $leaf_arrivals 0] < $earliest)} {
      set in_range 0
    }
    if {$in_range && $new_tns > $tns + 0.5 && $new_wns >= $wns - 0.05 && $new_hold >= min($whold, $hold_floor)} {
      puts "leaf swapped: $line"
      lappend skew_swaps $line
      set tns $new_tns
      set wns $new_wns
      set whold $new_hold
    } else {
      replace_cell $cell [lindex [get_lib_cells $master] 0]
    }
    $inst setDoNotTouch $held
  }
  puts [format "Clock leaves: %d swapped, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d s" \
    [llength $skew_swaps] $wns $tns $whold [expr {[clock seconds] - $skew_started}]]
}

# ------------------------------------------------------------------------------
# Early port registers (ECO_PORT_SKEW, default 0)
# ------------------------------------------------------------------------------
# The port registers' clock arrivals must stay within the port skew limit of
# their mean at SS (44.45 ps). The first stage of write-bus lane 4 came
# 47.5 ps early (top_signoff_2). The leaf buffer of each port register
# earlier than the mean by more than ECO_PORT_EARLY ps is swapped one
# threshold slower. A swap is kept where no port register on that leaf
# becomes later than the mean by more than the same amount and the worst
# hold slack stays at or above the lower of its value before and 0 ps; hold
# chains below mend the endpoints under their margin. The cells keep their
# outlines and wires.
proc port_register_clocks {} {
  set skipped {clk scan_en rst_n}
  set cells [dict create]
  foreach port [get_ports -quiet * -filter "direction==output"] {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      if {![catch {get_cells -of_objects $pin} cell] && [string match SDFH* [get_property $cell ref_name]]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  foreach port [get_ports -quiet * -filter "direction==input"] {
    if {[lsearch $skipped [get_full_name $port]] >= 0} {
      continue
    }
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      if {![catch {get_cells -of_objects $pin} cell] && [string match SDFH* [get_property $cell ref_name]]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  set pins {}
  foreach name [dict keys $cells] {
    lappend pins [get_pins $name/CLK]
  }
  return $pins
}

set port_swaps {}
if {[eco_switch ECO_PORT_SKEW 0]} {
  set port_early 40.0
  if {[info exists ::env(ECO_PORT_EARLY)]} {
    set port_early $::env(ECO_PORT_EARLY)
  }
  set port_pins [port_register_clocks]
  set port_mean [mean_arrival $port_pins]
  puts [format "Port registers: %d, mean arrival %.1f ps" [llength $port_pins] $port_mean]
  set tried [dict create]
  foreach pin $port_pins {
    if {[get_property $pin arrival_max_rise] >= $port_mean - $port_early} {
      continue
    }
    set leaf [leaf_buffer_of $pin]
    if {$leaf eq "" || [dict exists $tried [get_full_name $leaf]]} {
      continue
    }
    dict set tried [get_full_name $leaf] 1
    set master [get_property $leaf ref_name]
    set slower [other_vt $master 1]
    if {$slower eq ""} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    set hold [worst_slack -min]
    set before [get_property $pin arrival_max_rise]
    swap_master $leaf $slower
    set after [get_property $pin arrival_max_rise]
    set latest 0.0
    foreach load $loads {
      if {[lsearch -exact $port_pins $load] >= 0} {
        set latest [expr {max($latest, [get_property $load arrival_max_rise] - $port_mean)}]
      }
    }
    set new_hold [worst_slack -min]
    set line [format "%-40s %s -> %s: %s %.1f -> %.1f ps, latest port register %+.1f ps, hold %.1f -> %.1f ps" \
      [get_full_name $leaf] $master $slower [get_full_name $pin] $before $after $latest $hold $new_hold]
    if {$after > $before && $latest <= $port_early && $new_hold >= min($hold, 0.0)} {
      puts "port leaf swapped: $line"
      lappend port_swaps $line
    } else {
      swap_master $leaf $master
      puts "port leaf kept: $line"
    }
  }
}

# ------------------------------------------------------------------------------
# Clock tree held
# ------------------------------------------------------------------------------
# The clock tree keeps its cells. A repair without this swapped four of its
# buffers to SLVT, which moved the clock gates 16 ps earlier and changed the
# partition's latency table.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)(clkbuf_|delaybuf_|clkload|macro_clock_buffer_|clock_trunk_|clock_tap_|clock_delay_)} [$inst getName]]
      || [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend clock_cells $inst
  }
}
hold_clock_cells $block

# On a routed database repair_timing builds its buffer trees from global
# routes, and it stopped with RSZ-0074 where a resized driver's pin had left
# its route. The edits are therefore made as on a placed design: the nets
# they change are estimated from placement, and the others keep their
# extracted parasitics.
global_route -start_incremental

rename design_is_routed routed_design_check
proc design_is_routed {args} {
  return 0
}
# Before detailed routing (ECO_SPEF=none) every net is estimated from
# placement. With the global routes' estimate and the placement source
# set, the first split buffer stopped a probe with EST-0104 (inconsistent
# parasitics state). In top_guides_4 the first split buffer stopped the
# stage with EST-0104 after a launch register had moved to another clock
# net, with the global routes' estimate and again with the placement
# estimate, and a third time without the launch step; a probe with every
# clock edit off passed its splits.
if {$spef eq "none"} {
  estimate_parasitics -placement
} else {
  est::set_parasitics_src placement
}

# ------------------------------------------------------------------------------
# Clock sinks far from their leaf (ECO_CLOCK_SINKS, default 0)
# ------------------------------------------------------------------------------
# The tree's leaf balance gave one ungated leaf a delay branch at the
# centroid of its flops, and left u_ce/out_select 95 um from the branch's
# driver: 131.9 ps of clock slew at TT against 60 ps, and the latest port
# register (top_signoff_2). A flop whose clock pin reads more than
# ECO_SINK_SLEW ps at SS and stands more than 40 um from its driver moves
# to the nearest net of the ungated tree that clocks flops, within 60 um,
# where its arrival rises by no more than 5 ps, stays within 35 ps of the
# flops' mean and its slew is under the limit. Hold is repaired below.
proc clock_pin_point {iterm} {
  lassign [iterm_location $iterm] x y
  return [list $x $y]
}

set sink_moves {}
if {[eco_switch ECO_CLOCK_SINKS 0]} {
  set dbu [$block getDbUnitsPerMicron]
  set sink_slew 80.0
  if {[info exists ::env(ECO_SINK_SLEW)]} {
    set sink_slew $::env(ECO_SINK_SLEW)
  }
  set sink_floor [expr {[mean_arrival [flop_clock_pins]] - 35.0}]
  set leaves {}
  foreach net [free_clock_nets $block] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [net_has_flops $net]
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[clock_pin_point $driver]]
    }
  }
  set free [dict create]
  foreach entry $leaves {
    dict set free [[lindex $entry 0] getName] 1
  }

  foreach pin [flop_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $sink_slew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![dict exists $free [$net getName]]} {
      continue
    }
    lassign [clock_pin_point $iterm] x y
    lassign [clock_pin_point $driver] dx dy
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) <= 40.0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set near {}
    foreach entry $leaves {
      lassign $entry leaf lx ly
      set distance [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]
      if {$distance <= 60.0 && $leaf ne $net} {
        lappend near [list $distance $leaf]
      }
    }
    set line [format "%-44s slew %.1f ps, arrival %.1f ps, %d leaves near" [get_full_name $pin] $slew $arrival [llength $near]]
    set moved 0
    foreach entry [lsort -real -index 0 $near] {
      set leaf [lindex $entry 1]
      $iterm disconnect
      $iterm connect $leaf
      set new_pin [get_pins [get_full_name $pin]]
      set new_arrival [get_property $new_pin arrival_max_rise]
      set new_slew [get_property $new_pin slew_max]
      if {$new_arrival <= $arrival + 5.0 && $new_arrival >= $sink_floor && $new_slew <= $sink_slew} {
        append line [format " -> %s: slew %.1f ps, arrival %.1f ps" [$leaf getName] $new_slew $new_arrival]
        set moved 1
        break
      }
      $iterm disconnect
      $iterm connect $net
    }
    if {$moved} {
      puts "clock sink moved: $line"
      lappend sink_moves $line
    } else {
      puts "clock sink kept: $line"
    }
  }
}

# ------------------------------------------------------------------------------
# Launch registers ahead of their delay branch (ECO_EARLY_LAUNCH, default 0)
# ------------------------------------------------------------------------------
# The worst setup paths start at write-bus counters on a leaf behind two
# delay buffers of the tree's leaf balance (u_wbus/write_left[3], 87 ps of
# the 428.6 ps launch at SS) and end at lane clock-gate enables across the
# die (top_signoff_2). The startpoint flop of each failing path on a net
# driven by a delay buffer moves to that buffer's input net. A move is kept
# where the total negative setup slack falls by more than 1 ps, the worst
# setup slack gets no worse and the worst hold slack at the flop's own
# inputs stays at or above ECO_LAUNCH_HOLD ps (every loaded corner). The
# flop's new arrival stays within 35 ps of the flops' mean, inside the port
# registers' skew limit.
set launch_moves {}
if {[eco_switch ECO_EARLY_LAUNCH 0]} {
  set launch_floor [expr {[mean_arrival [flop_clock_pins]] - 35.0}]
  set launch_hold 15.0
  if {[info exists ::env(ECO_LAUNCH_HOLD)]} {
    set launch_hold $::env(ECO_LAUNCH_HOLD)
  }
  set starts [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start} cell]} {
      continue
    }
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict set starts [get_full_name $cell]/CLK 1
    }
  }
  set tns [total_negative_slack -max]
  set wns [worst_slack -max]
  puts [format "Early launch: %d paths, %d startpoints, setup WNS %.1f ps, TNS %.1f ps" [llength $paths] [dict size $starts] $wns $tns]
  dict for {name unused} $starts {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      continue
    }
    set earlier [[[$driver getInst] findITerm A] getNet]
    set cell [get_cells -of_objects [get_pins $name]]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    $iterm disconnect
    $iterm connect $earlier
    set new_arrival [get_property [get_pins $name] arrival_max_rise]
    set new_tns [total_negative_slack -max]
    set new_wns [worst_slack -max]
    set hold 1e9
    foreach input $inputs {
      set slack [get_property $input slack_min]
      if {[string is double -strict $slack]} {
        set hold [expr {min($hold, $slack)}]
      }
    }
    set line [format "%-44s %s -> %s: TNS %.1f -> %.1f ps, WNS %.1f -> %.1f ps, hold %.1f ps, arrival %.1f ps" \
      $name [$net getName] [$earlier getName] $tns $new_tns $wns $new_wns $hold $new_arrival]
    if {$new_tns > $tns + 1.0 && $new_wns >= $wns - 0.05 && $hold >= $launch_hold && $new_arrival >= $launch_floor} {
      puts "launch moved: $line"
      lappend launch_moves $line
      set tns $new_tns
      set wns $new_wns
    } else {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts [format "Early launch: %d flops moved, setup WNS %.1f ps, TNS %.1f ps" [llength $launch_moves] $wns $tns]
}

# ------------------------------------------------------------------------------
# Long nets of many loads
# ------------------------------------------------------------------------------
# Placement left single buffers driving loads across the conflict table (a
# BUFx10 at x = 6 um with 23 loads out to 65 um, another with 76 loads), and
# 70 to 77 ps of their wire stood in the worst paths. A failing net with many
# loads over a wide box gets a buffer for each group of its far loads, placed
# at the group's centre, and the repair below sizes them.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc sta_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Groups of points {iterm x y} around count centres, seeded farthest first
proc cluster_loads {points count} {
  set seeds [list [lrange [lindex $points 0] 1 2]]
  while {[llength $seeds] < $count} {
    set best -1
    foreach point $points {
      lassign $point iterm x y
      set near 1e18
      foreach seed $seeds {
        lassign $seed sx sy
        set near [expr {min($near, abs($x - $sx) + abs($y - $sy))}]
      }
      if {$near > $best} {
        set best $near
        set far [list $x $y]
      }
    }
    lappend seeds $far
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set pick 0
      set near 1e18
      set index 0
      foreach seed $seeds {
        lassign $seed sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $near} {
          set near $distance
          set pick $index
        }
        incr index
      }
      lset groups $pick [concat [lindex $groups $pick] [list $point]]
    }
    set seeds {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set size [expr {max([llength $group], 1)}]
      lappend seeds [list [expr {$sx / $size}] [expr {$sy / $size}]]
    }
  }
  return [list $groups $seeds]
}

set split_nets {}
if {[eco_switch ECO_SPLIT 0]} {
  # Before detailed routing the first split buffer stopped the stage with
  # a floating-point fault in pointOffMacro, as insert_buffer does without
  # the placer's grid (see the repair below), so the grid is built first
  # there. The routed ECO splits as it did in slice_route_7 and top_eco_1.
  if {$spef eq "none"} {
    build_placer_grid $block
  }
  set split_loads  20
  set split_span   40
  set split_reach  15
  set split_group  12
  set split_buffer BUFx6f_ASAP7_75t_L

  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] < $split_loads || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [pin_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < $split_span} {
      continue
    }
    set slack [get_property [sta_pin $driver] slack_max]
    if {![string is double -strict $slack] || $slack >= 0} {
      continue
    }

    lassign [pin_location $driver] dx dy
    set far {}
    foreach iterm $loads x $xs y $ys {
      if {[[$iterm getInst] isDoNotTouch]} {
        continue
      }
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $split_reach} {
        lappend far [list $iterm $x $y]
      }
    }
    if {[llength $far] < 2} {
      continue
    }
    set name [$net getName]
    lassign [cluster_loads $far [expr {int(ceil([llength $far] / double($split_group)))}]] groups seeds
    set buffers 0
    foreach group $groups seed $seeds {
      if {[llength $group] < 2} {
        continue
      }
      set pins {}
      foreach point $group {
        lappend pins [sta_pin [lindex $point 0]]
      }
      lassign $seed sx sy
      insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $split_buffer \
        -buffer_name split_buffer -net_name split_net \
        -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]]
      incr buffers
    }
    set line [format "%-24s %3d loads over %3.0f um, %.1f ps, %d far, %d buffers" \
      $name [llength $loads] $span $slack [llength $far] $buffers]
    puts "split: $line"
    lappend split_nets $line
  }
}

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
# The enable of the RwD input clock gates comes from a port with little
# left of its budget, and the repair found no move on it in 150 passes, so
# each endpoint gets a bounded number of passes.
# insert_buffer at a location needs the placer's grid (it stopped with a
# floating-point fault in pointOffMacro without it); every cell is locked
# while the grid is built, so nothing moves.
if {[eco_switch ECO_HOLD_CHAINS 0]} {
  build_placer_grid $block
}
if {[eco_switch ECO_TRIM_HOLD 0]} {
  trim_hold_buffers BUFx2_ASAP7_75t_SL $hold_margin $reports/${eco_name}_hold_trim.txt
}
# The repair stopped with ODB-0370 where it buffered the enable of a held
# clock gate, so the gates are released meanwhile. Their cells are on the
# don't-use list, so the repair cannot resize them. At the top the repair
# stopped with GRT-0703 at its 1,547th of 2,899 endpoints, long after its
# worst slack had settled (-82.5 ps from the 779th), so the top repairs the
# worst half of its endpoints (ECO_REPAIR_TNS=50).
if {[eco_switch ECO_SETUP 1]} {
  foreach inst $clock_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
  }
  set repair_tns 100
  if {[info exists ::env(ECO_REPAIR_TNS)]} {
    set repair_tns $::env(ECO_REPAIR_TNS)
  }
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns \
                -max_passes 30 -max_iterations $::env(REPAIR_PASSES) -verbose} message]} {
    puts "Setup repair stopped: $message"
    lappend repair_stops "setup repair: $message"
  }
  foreach inst $clock_cells {
    $inst setDoNotTouch 1
  }
}
if {[eco_switch ECO_HOLD_CHAINS 0]} {
  hold_chains BUFx2_ASAP7_75t_R $hold_margin 40 8 $reports/${eco_name}_hold_chains.txt
} else {
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose
}

# Scan enable is held at 0 by case analysis in this session, so the repair
# skips its net; it is freed here as in cts_repair.tcl. At the top, after
# routing, the scan-enable pins of the write-bus line gates read 650 ps of
# slew (top_hold_1).
# The clock gates are loads of that net, so they are released meanwhile:
# held, their enable pins cannot take a buffer (RSZ-3006).
if {[eco_switch ECO_DESIGN 0]} {
  foreach inst $clock_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
  }
  unset_case_analysis [get_ports scan_en]
  repair_design {*}[wire_length_limit]
  set_case_analysis 0 [get_ports scan_en]
  foreach inst $clock_cells {
    $inst setDoNotTouch 1
  }
}

rename design_is_routed {}
rename routed_design_check design_is_routed

foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------
# A cell swapped to another threshold keeps its outline and pins, so it
# keeps its place and its wires too.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

# Every cell that kept its footprint is locked, so that only new and
# resized cells move. Before detailed routing (ECO_SPEF=none) no cell has a
# wire to keep and the guides are made again afterwards, so the placer may
# move any cell that the tree does not hold: with the others locked, 485
# hold-chain buffers of a probe on the placed partition's views found no
# free site within 500 sites and the stage stopped with DPL-0036.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$spef eq "none" || ![dict exists $cells_before $name]} {
    continue
  }
  set footprint_before [footprint [lindex [dict get $cells_before $name] 0]]
  set footprint_after [footprint [[$inst getMaster] getName]]
  if {$footprint_before eq $footprint_after} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------
# A net loses its wire when its pins changed or one of its cells is new,
# resized or moved. The incremental global route then gives it new guides.
set changed [dict create]
set added 0
set resized 0
set swapped 0
set moved 0
# The comparisons go through variables: the nested form stopped the top's
# ECO with a parse error in its expression ("missing operator").
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict set changed $name 1
    continue
  }
  set before [dict get $cells_before $name]
  set master_before [lindex $before 0]
  set master_after [[$inst getMaster] getName]
  set place_before [lrange $before 1 end]
  set place_after [$inst getLocation]
  set footprint_before [footprint $master_before]
  set footprint_after [footprint $master_after]
  if {$footprint_before ne $footprint_after} {
    incr resized
  } elseif {$place_before ne $place_after} {
    incr moved
  } else {
    if {$master_before ne $master_after} {
      incr swapped
    }
    continue
  }
  dict set changed $name 1
}
set removed 0
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set pins_after [net_pins $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_after $name]} {
    continue
  }
  set pins [dict get $pins_after $name]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [file dirname $pin]]} {
      set dirty 1
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

global_route -end_incremental -congestion_report_file $reports/${eco_name}_congestion.rpt

set out [open $reports/${eco_name}_changes.txt w]
puts $out [format "%-26s %d" "cells added" $added]
puts $out [format "%-26s %d" "cells removed" $removed]
puts $out [format "%-26s %d" "cells resized" $resized]
puts $out [format "%-26s %d" "cells swapped to other Vt" $swapped]
puts $out [format "%-26s %d" "cells moved" $moved]
puts $out [format "%-26s %d" "nets rerouted" $rerouted]
puts $out ""
puts $out "Clock gates swapped"
foreach line $gate_swaps {
  puts $out "  $line"
}
puts $out "Repairs stopped"
foreach line $repair_stops {
  puts $out "  $line"
}
puts $out "Port register leaves swapped"
foreach line $port_swaps {
  puts $out "  $line"
}
puts $out "Clock sinks moved"
foreach line $sink_moves {
  puts $out "  $line"
}
puts $out "Launch registers moved"
foreach line $launch_moves {
  puts $out "  $line"
}
puts $out "Nets split"
foreach line $split_nets {
  puts $out "  $line"
}
close $out

# Timing before detailed routing, with changed nets estimated from placement
report_stage_timing $reports/${eco_name}_grt.rpt
report_worst_slack -min -digits 1 >> $reports/${eco_name}_grt.rpt

# A detailed route stopped there can start again from this database and its
# guides.
write_db $results/${eco_name}_grt.odb
if {![eco_switch ECO_ROUTE 1]} {
  puts "ECO stopped before detailed routing (ECO_ROUTE=0)"
  exit
}

# ------------------------------------------------------------------------------
# Detailed routing and antennas (eco_route.tcl, which can also start alone
# from 8_eco_grt.odb)
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/eco_route.tcl

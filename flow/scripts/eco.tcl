# ==============================================================================
# eco.tcl
# Timing and electrical ECO on a routed level (stage 8_eco, before finish.tcl)
# ==============================================================================
# Switches (1 or 0): ECO_GATE_SWAP and ECO_SPLIT (the partition's clock-gate
# Vt swaps and load splits, default 0), ECO_SETUP (default 1), ECO_HOLD_CHAINS
# (hold by chains before each failing endpoint, hold_util.tcl, default 0:
# repair_timing -hold), ECO_TRIM_HOLD (hold buffers beyond the need swapped
# to SLVT on paths that fail setup, hold_util.tcl, default 0) and ECO_DESIGN
# (electrical repair with scan enable freed, default 0); ECO_ROUTE=0 stops
# before detailed routing.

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
set spef [file rootname $results/$::env(STAGE_INPUT)].spef
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
}
if {![file exists $spef]} {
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

read_corner_spef $corners $spef
report_stage_timing $reports/8_eco_before.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/8_eco_before.rpt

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

proc pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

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
    replace_cell $gate [lindex [get_lib_cells $faster] 0]
    foreach entry $roots {
      replace_cell [lindex $entry 0] [lindex [get_lib_cells [lindex $entry 2]] 0]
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
      replace_cell $gate [lindex [get_lib_cells $master] 0]
      foreach entry $roots {
        replace_cell [lindex $entry 0] [lindex [get_lib_cells [lindex $entry 1]] 0]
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
# below mend endpoints under their margin.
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
  puts [format "Clock leaves: %d candidates, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [dict size $candidates] $wns $tns $whold]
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
    if {$new_tns > $tns + 0.5 && $new_wns >= $wns - 0.05 && $new_hold >= min($whold, $hold_floor)} {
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
est::set_parasitics_src placement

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
if {[eco_switch ECO_TRIM_HOLD 0]} {
  trim_hold_buffers BUFx2_ASAP7_75t_SL $hold_margin $reports/8_eco_hold_trim.txt
}
if {[eco_switch ECO_SETUP 1]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_passes 30 -max_iterations $::env(REPAIR_PASSES) -verbose
}
if {[eco_switch ECO_HOLD_CHAINS 0]} {
  hold_chains BUFx2_ASAP7_75t_R $hold_margin 40 8 $reports/8_eco_hold_chains.txt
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
# resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [footprint [lindex [dict get $cells_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[footprint [lindex [dict get $cells_before $name] 0]] ne [footprint [lindex $state 0]]} {
    incr resized
  } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $state 1 end]} {
    incr moved
  } else {
    if {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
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

global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

set out [open $reports/8_eco_changes.txt w]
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
puts $out "Nets split"
foreach line $split_nets {
  puts $out "  $line"
}
close $out

# Timing before detailed routing, with changed nets estimated from placement
report_stage_timing $reports/8_eco_grt.rpt
report_worst_slack -min -digits 1 >> $reports/8_eco_grt.rpt

# A detailed route stopped there can start again from this database and its
# guides.
write_db $results/8_eco_grt.odb
if {![eco_switch ECO_ROUTE 1]} {
  puts "ECO stopped before detailed routing (ECO_ROUTE=0)"
  exit
}

# ------------------------------------------------------------------------------
# Detailed routing and antennas (eco_route.tcl, which can also start alone
# from 8_eco_grt.odb)
# ------------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/eco_route.tcl

# ==============================================================================
# eco_vt.tcl
# Threshold-only setup repair on a routed level (stage 8_eco_vt)
# ==============================================================================
# The ECO before this stage routes every signal net again, and its routed
# result read a few picoseconds of setup left (slice_route_7: -3.6 ps and
# TNS -12.6 ps at SS on the table's line registers). A swap between the
# LVT, RVT and SLVT flavour of a cell keeps its outline, so this stage
# repairs setup by threshold swaps alone, on the extracted parasitics of its
# input, and routes only the swapped cells' nets again. The repair resized
# a buffer to another footprint in slice_route_10 (u_rwd_out/place4713,
# BUFx5 to BUFx12f) despite -match_cell_footprint, so its last-gasp phase is
# skipped and any change other than a threshold swap is put back before the
# nets are routed. The stage stops with an error on a new or lost instance,
# or if hold at any loaded corner ends below zero.

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

set block [ord::get_db_block]

set spef [file rootname $results/$::env(STAGE_INPUT)].spef
if {![file exists $spef]} {
  error "no extracted parasitics $spef"
}
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

report_stage_timing $reports/8_eco_vt_before.rpt

# Masters before the repair, to find what it changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Latest clock branches (ECO_VT_LATE, ps above the mean flop latency)
# ------------------------------------------------------------------------------
# The partition's latest flop ends the clock window of both levels, and its
# flops' spread adds to that window. After the ECO of slice_route_11 the
# input and response registers behind their gates stood 16.1 ps above the
# mean flop latency in the views, against 16.5 ps in slice_route_9, and the
# snoop registers' lead puts the earliest 30 ps before it. For each flop
# more than ECO_VT_LATE ps above the mean, the cells of its clock path, from
# its leaf up through its gate to the gate's own leaf (four cells at most),
# are tried one threshold faster, the first that has a faster flavour
# first; their outlines and pins stay. A swap is kept where the worst setup
# slack stays at or above the lower of its value before and zero, the total
# negative setup slack loses at most 5 ps, the worst hold slack (all loaded
# corners) stays at or above the lower of its value before and zero, and the
# earliest flop is no earlier. The rounds repeat while a swap is kept. This
# session's clock port carries the constraints' driving cell, and the flops
# that stood 16.1 ps above the mean in the views stood 13.1 ps above it
# here.
proc vt_step {master step} {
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

proc flop_arrival_range {} {
  set values {}
  foreach pin [flop_clock_pins] {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Cells of a flop's clock path, leaf first, four at most
proc clock_path_cells {pin} {
  set cells {}
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne "" && [llength $cells] < 4} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {![string match BUF* $ref] && ![string match ICG* $ref]} {
      break
    }
    lappend cells $cell
    set input [lindex [get_pins -quiet -of_objects $cell -filter "lib_pin_name==A || lib_pin_name==CLK"] 0]
    if {$input eq ""} {
      break
    }
    set net [get_nets -quiet -of_objects $input]
  }
  return $cells
}

if {[info exists ::env(ECO_VT_LATE)]} {
  set late $::env(ECO_VT_LATE)
  set wns   [worst_slack -max]
  set tns   [total_negative_slack -max]
  set whold [worst_slack -min]
  set late_swaps 0
  set tried [dict create]
  for {set round 0} {$round < 4} {incr round} {
    lassign [flop_arrival_range] earliest mean latest
    set candidates {}
    foreach pin [flop_clock_pins] {
      if {[get_property $pin arrival_max_rise] <= $mean + $late} {
        continue
      }
      foreach cell [clock_path_cells $pin] {
        set name [get_full_name $cell]
        if {[dict exists $tried $name]} {
          continue
        }
        set faster [vt_step [get_property $cell ref_name] -1]
        if {$faster eq "" || [get_lib_cells -quiet $faster] eq ""} {
          continue
        }
        dict set tried $name 1
        lappend candidates $cell
        break
      }
    }
    puts [format "Late branches, round %d: flops %.1f to %.1f ps, mean %.1f ps, %d cells to try, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
      $round $earliest $latest $mean [llength $candidates] $wns $tns $whold]
    set kept 0
    foreach cell $candidates {
      set name   [get_full_name $cell]
      set master [get_property $cell ref_name]
      set faster [vt_step $master -1]
      set inst [sta::sta_to_db_inst $cell]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $cell [lindex [get_lib_cells $faster] 0]
      set new_wns  [worst_slack -max]
      set new_tns  [total_negative_slack -max]
      set new_hold [worst_slack -min]
      lassign [flop_arrival_range] new_earliest new_mean new_latest
      if {$new_wns >= min($wns, 0.0) && $new_tns >= $tns - 5.0 && $new_hold >= min($whold, 0.0)
          && $new_earliest >= $earliest - 0.1} {
        puts [format "late branch swapped: %s %s -> %s, flops %.1f to %.1f ps, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
          $name $master $faster $new_earliest $new_latest $new_wns $new_tns $new_hold]
        set wns $new_wns
        set tns $new_tns
        set whold $new_hold
        incr late_swaps
        incr kept
      } else {
        replace_cell $cell [lindex [get_lib_cells $master] 0]
      }
      $inst setDoNotTouch $held
    }
    if {!$kept} {
      break
    }
  }
  lassign [flop_arrival_range] earliest mean latest
  puts [format "Late branches: %d swapped, flops %.1f to %.1f ps, mean %.1f ps" $late_swaps $earliest $latest $mean]
}

# The clock tree stays as it is
foreach inst [$block getInsts] {
  if {[regexp {(^|/)(clkbuf_|delaybuf_|clkload|macro_clock_buffer_|clock_|snoop_clock_)} [$inst getName]]
      || [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

set setup_margin 5
if {[info exists ::env(ECO_VT_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_VT_SETUP_MARGIN)
}
puts [format "Before: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
# A swap marks the cell's nets in the global router, which crashed in
# addDirtyNet (signal 11) unless its incremental mode is open.
global_route -start_incremental
repair_timing -setup -sequence "vt_swap" -setup_margin $setup_margin \
  -repair_tns 100 -max_passes 200 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -match_cell_footprint

# A threshold swap of the same cell is kept, any other change put back
set swaps 0
set put_back 0
set swapped_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "eco_vt: new instance $name"
  }
  set old [dict get $before $name]
  if {$old ne $master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $old {} old_stem
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} new_stem
    if {$old_stem ne $new_stem} {
      puts "put back: $name $master -> $old"
      replace_cell [get_cells $name] [lindex [get_lib_cells $old] 0]
      incr put_back
      continue
    }
    puts "swapped: $name $old -> $master"
    lappend swapped_cells $name
    incr swaps
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco_vt: instance count changed"
}

set hold [worst_slack -min]
puts [format "After: %d threshold swaps, %d other changes put back, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $swaps $put_back [worst_slack -max] [total_negative_slack -max] $hold]
if {$hold < 0} {
  error "eco_vt: hold WNS [format %.1f $hold] ps after the swaps"
}

report_stage_timing $reports/8_eco_vt.rpt

# The swapped cells' wires did not reach their pins any more: without
# routing, sign-off's LVS found 29 nets of the 12 swapped cells open
# (slice_route_7). Their nets are unrouted and routed again on their guides
# (eco_route.tcl, which unroutes the neighbours' nets as well).
foreach name $swapped_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

remove_fillers
set eco_stage 8_eco_vt
source $::env(FLOW_SCRIPTS)/eco_route.tcl

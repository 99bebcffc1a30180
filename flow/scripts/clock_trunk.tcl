# ==============================================================================
# clock_trunk.tcl
# Placed clock trunk and tap equalization of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Trunk buffers
# ------------------------------------------------------------------------------
proc trunk_buffer {block master_name name x y input_net} {
  set db  [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

proc sink_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [iterm_location $iterm] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# The partitions stand in one column along the east edge and the top's logic
# in the column west of them. The trunk runs up the middle of that column:
# the root buffer at the clk pin, one buffer at the column's middle, one for
# each half and one tap for each partition's band, at the height of the
# partition's clock pin. The channels and corridors east of the column get
# taps of their own, fed over a repeater at the column's east edge.
# Returns {tap_net ...}; the trunk nets themselves are named clock_trunk_*.
proc build_clock_trunk {block slices} {
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set root_net [[$block findBTerm clk] getNet]

  # Column between the pool banks and the partitions
  set bank_east 0.0
  foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
      set bank_east [expr {max($bank_east, [[$inst getBBox] xMax] / double($dbu))}]
    }
  }
  set column_east 1e9
  set slice_boxes {}
  foreach slice $slices {
    set box [$slice getBBox]
    set column_east [expr {min($column_east, [$box xMin] / double($dbu))}]
    lappend slice_boxes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set column_x [expr {($bank_east + $column_east) / 2.0}]

  # Band heights from the partitions' clock pins, north first
  set tap_ys {}
  foreach slice $slices {
    lappend tap_ys [lindex [sink_point [$slice findITerm clk]] 1]
  }
  set tap_ys [lsort -real -decreasing $tap_ys]
  if {[llength $tap_ys] != 4} {
    error "the trunk expects four partitions, found [llength $tap_ys]"
  }

  # Root beside the clk pin
  set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

  # Sinks that stay on the root net are moved to the taps below
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[sink_point $iterm]]
    }
  }

  set root  [trunk_buffer $block BUFx24_ASAP7_75t_L clock_trunk_root [expr {$pin_x + 3.0}] $pin_y $root_net]
  set mid_y [expr {([lindex $tap_ys 1] + [lindex $tap_ys 2]) / 2.0}]
  set trunk [trunk_buffer $block BUFx24_ASAP7_75t_L clock_trunk_middle $column_x $mid_y $root]
  set north_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys 1]) / 2.0}]
  set south_y [expr {([lindex $tap_ys 2] + [lindex $tap_ys 3]) / 2.0}]
  set halves [list \
    [trunk_buffer $block BUFx16f_ASAP7_75t_L clock_trunk_north $column_x $north_y $trunk] \
    [trunk_buffer $block BUFx16f_ASAP7_75t_L clock_trunk_south $column_x $south_y $trunk]]

  # Band limits: halfway between neighbouring taps
  set die_y0 [expr {[$die yMin] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]
  set bands {}
  for {set band 0} {$band < 4} {incr band} {
    set high [expr {$band == 0 ? $die_y1 : ([lindex $tap_ys [expr {$band - 1}]] + [lindex $tap_ys $band]) / 2.0}]
    set low  [expr {$band == 3 ? $die_y0 : ([lindex $tap_ys $band] + [lindex $tap_ys [expr {$band + 1}]]) / 2.0}]
    lappend bands [list $low $high]
  }

  # Gaps east of the column: the corridors and the channels between the
  # partitions, each a y range
  set edges [lsort -real -index 0 $slice_boxes]
  set gaps [list [list $die_y0 [lindex $edges 0 0]]]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    lappend gaps [list [lindex $edges [expr {$index - 1}] 1] [lindex $edges $index 0]]
  }
  lappend gaps [list [lindex $edges end 1] $die_y1]

  # Sinks by band; east sinks by band and gap
  set column_sinks [dict create]
  set east_sinks [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y
    set band 0
    for {set index 0} {$index < 4} {incr index} {
      lassign [lindex $bands $index] low high
      if {$y >= $low && $y < $high} {
        set band $index
      }
    }
    if {$x < $column_east} {
      dict lappend column_sinks $band $sink
      continue
    }
    set gap 0
    set best 1e9
    for {set index 0} {$index < [llength $gaps]} {incr index} {
      lassign [lindex $gaps $index] low high
      set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
      if {$distance < $best} {
        set best $distance
        set gap $index
      }
    }
    dict lappend east_sinks "$band $gap" $sink
  }

  # Column taps, one a band
  set taps {}
  for {set band 0} {$band < 4} {incr band} {
    set half [lindex $halves [expr {$band < 2 ? 0 : 1}]]
    set band_net [trunk_buffer $block BUFx16f_ASAP7_75t_L clock_trunk_band$band $column_x [lindex $tap_ys $band] $half]
    set tap [trunk_buffer $block BUFx12f_ASAP7_75t_L clock_tap_band$band $column_x [lindex $tap_ys $band] $band_net]
    move_sinks_to $tap [expr {[dict exists $column_sinks $band] ? [dict get $column_sinks $band] : {}}]
    lappend taps $tap

    # East taps of the band, over a repeater at the column's east edge and
    # a buffer every 50 um along the gap. A gap's sinks are cut into parts
    # of at most 50 um in x, each with a tap at its centroid.
    foreach key [dict keys $east_sinks "$band *"] {
      set gap [lindex $key 1]
      lassign [lindex $gaps $gap] low high
      set gap_y [expr {min(max(($low + $high) / 2.0, [lindex [lindex $bands $band] 0]), [lindex [lindex $bands $band] 1])}]
      set repeater_x [expr {$column_east + 1.0}]
      set repeater [trunk_buffer $block BUFx16f_ASAP7_75t_L clock_trunk_band${band}_gap$gap $repeater_x $gap_y $band_net]
      set group [lsort -real -index 1 [dict get $east_sinks $key]]
      set span [expr {[lindex $group end 1] - [lindex $group 0 1]}]
      set count [expr {max(1, int(ceil($span / 50.0)))}]
      set size [expr {int(ceil([llength $group] / double($count)))}]
      for {set part 0} {$part < $count} {incr part} {
        set members [lrange $group [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {![llength $members]} {
          continue
        }
        lassign [centroid $members] x y
        set feed $repeater
        set steps [expr {int(($x - $repeater_x) / 50.0)}]
        for {set step 1} {$step <= $steps} {incr step} {
          set feed [trunk_buffer $block BUFx12f_ASAP7_75t_L clock_trunk_band${band}_gap${gap}_${part}_$step \
            [expr {$repeater_x + ($x - $repeater_x) * $step / ($steps + 1.0)}] $gap_y $feed]
        }
        set tap [trunk_buffer $block BUFx12f_ASAP7_75t_L clock_tap_band${band}_gap${gap}_$part $x $y $feed]
        move_sinks_to $tap $members
        puts [format "Tap %s at (%.1f, %.1f) um: %d sinks, %d buffers in front" [$tap getName] $x $y [llength $members] $steps]
        lappend taps $tap
      }
    }
  }
  puts "Clock trunk: column at x $column_x um, taps at y $tap_ys, [llength $taps] tap nets"
  return $taps
}

proc centroid {members} {
  set sx 0.0
  set sy 0.0
  foreach member $members {
    set sx [expr {$sx + [lindex $member 1]}]
    set sy [expr {$sy + [lindex $member 2]}]
  }
  return [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}

proc move_sinks_to {net members} {
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# ------------------------------------------------------------------------------
# Tap equalization
# ------------------------------------------------------------------------------
# Flops below a tap, through its subtree and clock gates
proc flops_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* $master] || [string match ICG* $master] || [string match CKINV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Each tap whose flops are early against the column taps' mean gets delay
# buffers in front of its own buffer, one a round. A BUFx4 in front of a tap
# adds about 40 ps at SS, so a tap is delayed only when it is early by half
# of that or more.
proc equalize_taps {block taps rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    set column {}
    foreach tap $taps {
      set pins [flops_below $tap]
      if {[llength $pins]} {
        set mean [mean_arrival $pins]
        lappend means [list $tap $mean]
        if {[string match clock_tap_band?_net [$tap getName]]} {
          lappend column $mean
        }
      }
    }
    set target [expr {[tcl::mathop::+ {*}$column] / [llength $column]}]
    set added 0
    foreach entry $means {
      lassign $entry tap mean
      puts [format "Tap round %d  %-36s mean %.1f ps" $round [$tap getName] $mean]
      if {$target - $mean > 20.0} {
        insert_clock_delay $block [[net_driver $tap] getInst] 1
        incr added
      }
    }
    puts [format "Tap round %d: column mean %.1f ps, %d delay buffers added" $round $target $added]
    if {!$added} {
      break
    }
  }
}

# A BUFx4 that drives the next one of a chain adds about 40 ps at SS
proc delay_buffers {early} {
  return [expr {int(($early + 12.0) / 40.0)}]
}

# A chain of BUFx4 in front of a clock driver's input, placed at the driver
proc insert_clock_delay {block driver count} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  set input [$driver findITerm A]
  set net [$input getNet]
  for {set index 0} {$index < $count} {incr index} {
    set net [trunk_buffer $block BUFx4_ASAP7_75t_L "clock_delay_[llength [$block getInsts]]" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
  }
  $input disconnect
  $input connect $net
}

# ------------------------------------------------------------------------------
# Ungated leaves
# ------------------------------------------------------------------------------
# Flops on the ungated tree miss the clock gate's delay and came out 75 ps
# before the gated ones. Each net of the ungated tree whose flops are early
# by more than the tolerance gets delay buffers: in front of its driver when
# it clocks only flops (and the builder's dummy loads), and otherwise on a
# branch of its own that takes the flops off the net.
proc balance_free_leaves {block tolerance rounds} {
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival [flop_clock_pins]]
    set delayed 0
    set branched 0
    foreach net [free_clock_nets $block] {
      set flops {}
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend flops $iterm
        } elseif {![string match INV* $master]} {
          incr others
        }
      }
      set driver [net_driver $net]
      if {![llength $flops] || $driver eq "NULL"} {
        continue
      }
      set early [expr {$target - [mean_arrival [pins_of_iterms $flops]]}]
      if {$early <= $tolerance} {
        continue
      }
      set count [delay_buffers $early]
      if {!$count} {
        continue
      }
      if {!$others && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        insert_clock_delay $block [$driver getInst] $count
        incr delayed
        continue
      }
      lassign [centroid [lmap iterm $flops {list $iterm {*}[sink_point $iterm]}]] x y
      set branch $net
      for {set index 0} {$index < $count} {incr index} {
        set branch [trunk_buffer $block BUFx4_ASAP7_75t_L "clock_delay_[llength [$block getInsts]]" $x $y $branch]
      }
      foreach iterm $flops {
        $iterm disconnect
        $iterm connect $branch
      }
      incr branched
    }
    puts [format "Leaf balance round %d: flop mean %.1f ps, %d leaves delayed, %d branches added" \
      $round $target $delayed $branched]
    if {!$delayed && !$branched} {
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Early clock gates
# ------------------------------------------------------------------------------
# A gate whose registers stay early after the gate balance, because no later
# net of the ungated tree runs near it (the write-bus lanes in the south
# corridor, 45 ps early), gets delay buffers in front of its clock pin.
proc delay_early_gates {block tolerance} {
  estimate_parasitics -placement
  set target [mean_arrival [flop_clock_pins]]
  set delayed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pins [gate_flop_pins $inst]
    if {![llength $pins]} {
      continue
    }
    set early [expr {$target - [mean_arrival $pins]}]
    if {$early > $tolerance} {
      set inputs [$inst findITerm CLK]
      set dbu [$block getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      set net [$inputs getNet]
      for {set index 0} {$index < [delay_buffers $early]} {incr index} {
        set net [trunk_buffer $block BUFx4_ASAP7_75t_L "clock_delay_[llength [$block getInsts]]" \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $net]
      }
      $inputs disconnect
      $inputs connect $net
      incr delayed
    }
  }
  puts [format "Early gates: flop mean %.1f ps, %d gates delayed" $target $delayed]
}

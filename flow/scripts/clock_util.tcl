# ==============================================================================
# clock_util.tcl
# Macro clock pins, clock offsets and latency reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Disconnects every clock pin of a macro (register file or partition) from
# its net and returns {instance term net} for each.
proc hold_macro_clock_pins {block} {
  set held {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name ni {wclk rclk clk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend held [list $inst $name $net]
      $iterm disconnect
    }
  }
  return $held
}

# Nets of the ungated tree: the root net and every net behind clock buffers
# alone, never behind a clock gate.
proc free_clock_nets {block} {
  set root [[$block findBTerm clk] getNet]
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_has_flops {net} {
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_location {iterm} {
  if {[catch {$iterm getAvgXY} location] || [lindex $location 0] == 0} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $location 1 2]
}

# ------------------------------------------------------------------------------
# Macro clock drivers
# ------------------------------------------------------------------------------
# Each held macro gets a clock buffer beside its clock pins, fed from the net
# of the ungated tree whose arrival is nearest to the macro's target less the
# buffer and its wire. A register file's target is the mean latency of the
# level's flops, so that it is balanced with them. A partition's flops sit
# behind its own tree, so its target is the top's mean flop latency less the
# partition's own latency.
proc drive_macro_clock_pins {block held partition_latency} {
  set db   [ord::get_db]
  set dbu  [$block getDbUnitsPerMicron]

  set flop_latency [mean_arrival [flop_clock_pins]]
  puts [format "Mean flop latency %.1f ps" $flop_latency]

  # Arrival at each candidate net, measured at its driver's output
  set candidates {}
  foreach net [free_clock_nets $block] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    lappend candidates [list $net $arrival {*}[iterm_location $driver]]
  }

  # One buffer a macro, for both its clock pins
  set macros [dict create]
  foreach entry $held {
    lassign $entry inst term net
    dict lappend macros [$inst getName] [$inst findITerm $term]
  }

  # First guess: the buffer and its wire take 30 ps and 1 ps an um
  set drives {}
  set index 0
  dict for {name iterms} $macros {
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "dmx_slice"} {
      set target [expr {$flop_latency - $partition_latency}]
      set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
    } else {
      set target $flop_latency
      set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
    }
    lassign [iterm_location [lindex $iterms 0]] x y

    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set pin_net [odb::dbNet_create $block "macro_clock_$index"]
    $pin_net setSigType CLOCK
    [$buffer findITerm Y] connect $pin_net
    foreach iterm $iterms {
      $iterm connect $pin_net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED

    # A partition's pin stands at the east edge of the top's logic, where
    # only late leaves of the tree pass. It is fed from an early net over a
    # second buffer placed at that net's driver, which drives the long wire.
    set feed ""
    if {$master eq "dmx_slice"} {
      set feed [add_clock_feed $block $buffer $buffer_master $index]
    }

    set source [pick_clock_source [macro_candidates $candidates $master $x $y $dbu] $x $y $target $dbu [expr {$feed ne ""}]]
    connect_clock_source $buffer $feed $source
    lappend drives [list $name $master $buffer $iterms $target $x $y $source $feed]
    incr index
  }

  # The buffer's own delay depends on its load and wire, so each source is
  # chosen again from the measured arrival at the macro's pins.
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set settled 1
    set next {}
    foreach drive $drives {
      lassign $drive name master buffer iterms target x y source feed
      set fed [expr {$feed ne ""}]
      set arrival [mean_arrival [pins_of_iterms $iterms]]
      set error [expr {$arrival - $target}]
      puts [format "round %d  %s (%s): target %.1f ps, pins at %.1f ps, fed from %s at %.1f ps" \
        $round $name $master $target $arrival [[lindex $source 0] getName] [lindex $source 1]]
      if {abs($error) > 8.0} {
        set settled 0
        set bias [expr {max(-60.0, min(60.0, $arrival - [predicted_arrival $source $x $y $dbu $fed]))}]
        set next_source [pick_clock_source [macro_candidates $candidates $master $x $y $dbu] $x $y [expr {$target - $bias}] $dbu $fed]

        # A register file that only late leaves pass near (pool bank 4 in the
        # die's corner stayed at 644.7 ps, top_cts_7) gets a feed as well.
        if {!$fed && [lindex $next_source 0] eq [lindex $source 0] && $error > 0} {
          set buffer_index [lindex [split [$buffer getName] _] end]
          set feed [add_clock_feed $block $buffer [$buffer getMaster] $buffer_index]
          set next_source [pick_clock_source [macro_candidates $candidates $master $x $y $dbu] $x $y $target $dbu 1]
        }
        set source $next_source
        connect_clock_source $buffer $feed $source
      }
      lappend next [list $name $master $buffer $iterms $target $x $y $source $feed]
    }
    set drives $next
    if {$settled} {
      break
    }
  }
}

# With a placed trunk, a partition is fed from a trunk net of its own half
# of the column: the half's net or the net of its own band, which runs at
# the height of its clock pin.
proc macro_candidates {candidates master x y dbu} {
  if {$master ne "dmx_slice"} {
    return [near_candidates $candidates $x $y $dbu 80.0]
  }
  set band_nets {}
  foreach candidate $candidates {
    if {[regexp {^clock_trunk_(band.|north|south)_net$} [[lindex $candidate 0] getName]]} {
      lappend band_nets $candidate
    }
  }
  return [expr {[llength $band_nets] ? $band_nets : $candidates}]
}

# A register file takes its clock from a net whose driver stands within
# the given distance: with the whole level to choose from, pool bank 0 in
# the north-west corner was fed from the south band's tap over 300 um of
# wire and came 121 ps late (top_cts_12).
proc near_candidates {candidates x y dbu limit} {
  set near {}
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    if {(abs($cx - $x) + abs($cy - $y)) / double($dbu) <= $limit} {
      lappend near $candidate
    }
  }
  return [expr {[llength $near] ? $near : $candidates}]
}

proc add_clock_feed {block buffer master index} {
  set feed [odb::dbInst_create $block $master "macro_clock_feed_$index"]
  set feed_net [odb::dbNet_create $block "macro_clock_feed_net_$index"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $feed_net
  $feed setPlacementStatus PLACED
  return $feed
}

# Arrival at the pins through a new buffer fed from a candidate: the buffer
# is taken to add 30 ps and its input wire 0.5 ps an um. Sources more than
# 30 um away are penalized, because a long wire to the buffer beside the pins
# came out several times slower than that estimate. The error measured with
# the previous source corrects the estimate.
proc predicted_arrival {candidate x y dbu fed} {
  lassign $candidate net arrival cx cy
  set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
  if {$fed} {
    return [expr {$arrival + 60.0 + 0.3 * $distance}]
  }
  return [expr {$arrival + 30.0 + 0.5 * $distance}]
}

# A fed macro has its own buffer for the long wire, so distance costs it
# only the wire's delay.
proc pick_clock_source {candidates x y wanted dbu fed} {
  set best ""
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    set cost [expr {abs([predicted_arrival $candidate $x $y $dbu $fed] - $wanted)}]
    if {!$fed} {
      set cost [expr {$cost + 3.0 * max(0.0, $distance - 30.0)}]
    }
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

proc connect_clock_source {buffer feed source} {
  lassign $source net arrival cx cy
  set input [expr {$feed eq "" ? [$buffer findITerm A] : [$feed findITerm A]}]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  if {$feed ne ""} {
    $feed setLocation [expr {int($cx)}] [expr {int($cy)}]
  }
}

proc pins_of_iterms {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Clock gate split
# ------------------------------------------------------------------------------
# The tree builder delays the whole register tree to match the deepest gated
# branch, and a gate on a 512-bit bank needs four buffer levels below it. Each
# gate with more than max_sinks registers is therefore copied, so that every
# copy clocks one compact group of at most max_sinks registers.
proc bisect_sinks {sinks max_sinks {max_span 0}} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $max_sinks && ($max_span == 0 || $span <= $max_span || [llength $sinks] < 2)} {
    return [list $sinks]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
                 [bisect_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc move_to_centroid {inst group} {
  set sx 0
  set sy 0
  foreach sink $group {
    incr sx [lindex $sink 1]
    incr sy [lindex $sink 2]
  }
  $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
  $inst setPlacementStatus PLACED
}

# With max_span (um, half-perimeter) a gate is also split when its
# registers lie further apart, so that a copy stands beside each group.
proc split_clock_gates {block max_sinks {max_span 0}} {
  set max_span [expr {int($max_span * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set copies 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[iterm_location $iterm]]
      }
    }
    set groups [bisect_sinks $sinks $max_sinks $max_span]
    if {[llength $groups] < 2} {
      continue
    }
    move_to_centroid $gate [lindex $groups 0]
    set part 1
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_part$part"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      move_to_centroid $copy $group
      incr part
      incr copies
    }
  }
  puts "Clock gates: [llength $gates], copies added: $copies"
}

# ------------------------------------------------------------------------------
# Tree cells held through repair
# ------------------------------------------------------------------------------
# Setup repair swapped the trunk's buffers to SLVT, which moved the balance
# that the tree stage had set. Every buffer and inverter on a clock net is
# held as it is. global_connect skips held cells, so the supplies are
# connected first.
proc hold_clock_cells {block} {
  global_connect
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && ([string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master])} {
        lappend cells [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  if {[llength $cells]} {
    set_dont_touch $cells
  }
  puts "Clock tree cells held: [llength $cells]"
}

# ------------------------------------------------------------------------------
# Latency reports
# ------------------------------------------------------------------------------
proc clock_pins_of {pattern term} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm $term]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$term]
      }
    }
  }
  return $pins
}

proc flop_clock_pins {} {
  return [clock_pins_of SDFH* CLK]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no clock pins to measure"
  }
  return [expr {$sum / $count}]
}

proc sink_statistics {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  if {![llength $values]} {
    return "none"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%6d sinks  min %6.1f  mean %6.1f  max %6.1f ps" [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Latency at the flops, the register files and the partitions from the
# clock port, at the session's first corner
proc report_clock_sinks {block file} {
  set flop_pins      [flop_clock_pins]
  set gate_pins      [clock_pins_of ICG* CLK]
  set sram_pins      [concat [clock_pins_of fakeregfile* wclk] [clock_pins_of fakeregfile* rclk]]
  set partition_pins [clock_pins_of dmx_slice clk]

  set out [open $file w]
  puts $out [format "%-22s %s" "flop clock pins" [sink_statistics $flop_pins]]
  puts $out [format "%-22s %s" "register-file pins" [sink_statistics $sram_pins]]
  puts $out [format "%-22s %s" "clock-gate pins" [sink_statistics $gate_pins]]
  puts $out [format "%-22s %s" "partition clock pins" [sink_statistics $partition_pins]]
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

# ------------------------------------------------------------------------------
# Clock gate balance
# ------------------------------------------------------------------------------
# The tree builder balances the gates against estimates of their branches,
# and the registers behind them came out 150 ps apart. Each gate whose
# registers are more than the tolerance away from the level's mean is moved
# to the net of the ungated tree whose arrival, plus its wire, makes up the
# difference. A net takes at most four more gates, to keep its slew.
proc gate_flop_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc balance_clock_gates {block tolerance rounds} {
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pins [gate_flop_pins $inst]
      if {[llength $pins]} {
        lappend gates [list $inst $pins]
      }
    }
  }

  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival [flop_clock_pins]]

    set candidates {}
    foreach net [free_clock_nets $block] {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lappend candidates [list $net [get_property $pin arrival_max_rise] {*}[iterm_location $driver]]
    }

    set added [dict create]
    set moved 0
    foreach entry $gates {
      lassign $entry gate pins
      set error [expr {[mean_arrival $pins] - $target}]
      if {abs($error) <= $tolerance} {
        continue
      }
      set clock [$gate findITerm CLK]
      set wanted [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $error}]
      lassign [iterm_location $clock] x y

      set best ""
      set best_cost 1e18
      foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4} {
          continue
        }
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        set cost [expr {abs($arrival + 0.5 * $distance - $wanted) + 2.0 * max(0.0, $distance - 20.0)}]
        if {$cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {$best eq "" || [lindex $best 0] eq [$clock getNet]} {
        continue
      }
      $clock disconnect
      $clock connect [lindex $best 0]
      dict incr added [[lindex $best 0] getName]
      incr moved
    }
    puts [format "Gate balance round %d: mean %.1f ps, %d gates moved" $round $target $moved]
    if {!$moved} {
      break
    }
  }
}

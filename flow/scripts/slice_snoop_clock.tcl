# ==============================================================================
# slice_snoop_clock.tcl
# Snoop input registers clocked ahead of the table
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Snoop gates
# ------------------------------------------------------------------------------
# The snoop line is compared with every entry and then loaded into the chosen
# one in the same cycle. Its registers sit behind the snoop input gate, whose
# branch the tree builder clocked 23 ps after the mean and on a root of its
# own, so the path also lost the derate on the whole clock path
# (slice_route_2, -55.2 ps). Each copy of that gate is moved to the net of
# the ungated tree that clocks its registers SNOOP_CLOCK_LEAD ps before the
# level's mean. Their inputs come from the snoop port, whose 311 ps budget
# has room, and the earlier clock only adds hold margin there.
set lead $::env(SNOOP_CLOCK_LEAD)

# The net is chosen for a lead 15 ps longer than asked, so that a gate far
# from the early nets still reaches one (with a 30 ps target, the second
# copy of the gate found no net nearer than the one it had, 27.7 ps late),
# and the delay cell below takes the registers back to the asked lead.
set search_lead [expr {$lead + 15.0}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match u_snoop_input_gate/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list $inst [gate_flop_pins $inst]]
  }
}
if {![llength $gates]} {
  error "no snoop input gate found"
}

for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set target [expr {[mean_arrival [flop_clock_pins]] - $search_lead}]

  set candidates {}
  foreach net [free_clock_nets $block] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend candidates [list $net [get_property $pin arrival_max_rise] {*}[iterm_location $driver]]
  }

  set moved 0
  foreach entry $gates {
    lassign $entry gate pins
    set arrival [mean_arrival $pins]
    set error [expr {$arrival - $target}]
    puts [format "round %d  %s: registers at %.1f ps, target %.1f ps" $round [$gate getName] $arrival $target]
    set clock_net [[$gate findITerm CLK] getNet]
    if {![info exists best_error($gate)] || abs($error) < abs($best_error($gate))} {
      set best_error($gate) $error
      set best_net($gate) $clock_net
    }
    if {abs($error) <= 5.0} {
      continue
    }
    set clock [$gate findITerm CLK]
    set wanted [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $error}]
    lassign [iterm_location $clock] x y

    # A wire of more than 20 um to the gate costs more than its estimate
    set best ""
    set best_cost 1e18
    foreach candidate $candidates {
      lassign $candidate net net_arrival cx cy
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
      set cost [expr {abs($net_arrival + 0.5 * $distance - $wanted) + 2.0 * max(0.0, $distance - 20.0)}]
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
    incr moved
  }
  if {!$moved} {
    break
  }
}

# A target between two nets' arrivals made a gate swap between them each
# round, so every gate ends on the net that came nearest.
foreach entry $gates {
  set gate [lindex $entry 0]
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne $best_net($gate)} {
    $clock disconnect
    $clock connect $best_net($gate)
  }
  puts [format "%s: %.1f ps from the target" [$gate getName] $best_error($gate)]
}

# ------------------------------------------------------------------------------
# Delay and feed cells
# ------------------------------------------------------------------------------
# The nets of the ungated tree near the gates arrive about 43 ps or about
# 0 ps before the mean (slice_place_6), so a lead within the port-register
# limit (5% of the period, 44.45 ps, at sign-off) cannot be had by choosing
# a net. A gate whose registers stand more than 5 ps from the target gets a
# buffer at its clock pin, of the size and threshold among the candidates
# that brings them nearest the target; the buffer stays out if none does
# better.
# An early gate keeps its net and takes the buffer as a delay. A late gate
# has no early net within reach (in slice_route_5 the second copy of the gate
# found the early branch nets 27 um and more away, at about 250 ps, and kept
# no lead): its buffer is fed from one of the early nets within
# feed_reach um, and stands either beside the gate or halfway to the net's
# driver. Every source, position and master is measured on the placement
# estimate, and the nearest to the target is kept.
set delay_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set feed_reach   60.0
set feed_sources 4
set db [ord::get_db]
set index 0
foreach entry $gates {
  lassign $entry gate pins
  estimate_parasitics -placement
  set target [expr {[mean_arrival [flop_clock_pins]] - $lead}]
  set error [expr {[mean_arrival $pins] - $target}]
  if {abs($error) <= 5.0} {
    continue
  }
  set clock [$gate findITerm CLK]
  set source [$clock getNet]
  lassign [iterm_location $clock] x y

  # Sources: the gate's own net when it is early; when it is late, the
  # nets that arrive before it by more than its error less a buffer's
  # delay, nearest first
  set sources {}
  if {$error < 0} {
    lappend sources [list $source $x $y]
  } else {
    set source_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set early {}
    foreach net [free_clock_nets $block] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || $net eq $source} {
        continue
      }
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set net_arrival [get_property $pin arrival_max_rise]
      lassign [iterm_location $driver] cx cy
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
      if {$distance > $feed_reach || $net_arrival > $source_arrival - $error + 10.0} {
        continue
      }
      lappend early [list $net $cx $cy $distance $net_arrival]
    }
    foreach candidate [lrange [lsort -real -index 3 $early] 0 [expr {$feed_sources - 1}]] {
      lassign $candidate net cx cy distance net_arrival
      puts [format "%s: feed source %s at %.1f ps, %.1f um away" [$gate getName] [$net getName] $net_arrival $distance]
      lappend sources [list $net $cx $cy]
    }
  }
  if {![llength $sources]} {
    puts [format "%s: no feed source within %.0f um, %.1f ps from the target" [$gate getName] $feed_reach $error]
    continue
  }

  set delay_cell [odb::dbInst_create $block [$db findMaster [lindex $delay_masters 0]] "snoop_clock_delay_$index"]
  set delay_net [odb::dbNet_create $block "snoop_clock_delay_net_$index"]
  incr index
  $delay_net setSigType CLOCK
  [$delay_cell findITerm Y] connect $delay_net
  $clock disconnect
  $clock connect $delay_net
  $delay_cell setPlacementStatus PLACED

  set best ""
  set best_cell_error $error
  foreach candidate $sources {
    lassign $candidate net cx cy
    set input [$delay_cell findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set positions [list [list $x $y]]
    if {$net ne $source} {
      lappend positions [list [expr {($x + $cx) / 2.0}] [expr {($y + $cy) / 2.0}]]
    }
    foreach position $positions {
      lassign $position px py
      $delay_cell setLocation [expr {int($px)}] [expr {int($py)}]
      foreach master $delay_masters {
        $delay_cell swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set target [expr {[mean_arrival [flop_clock_pins]] - $lead}]
        set cell_error [expr {[mean_arrival $pins] - $target}]
        puts [format "%s through %s from %s at (%.1f, %.1f): %.1f ps from the target" \
          [$gate getName] $master [$net getName] [expr {$px / $dbu}] [expr {$py / $dbu}] $cell_error]
        if {abs($cell_error) < abs($best_cell_error)} {
          set best [list $net $px $py $master]
          set best_cell_error $cell_error
        }
      }
    }
  }
  set input [$delay_cell findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  if {$best eq ""} {
    $clock disconnect
    $clock connect $source
    odb::dbInst_destroy $delay_cell
    odb::dbNet_destroy $delay_net
    puts [format "%s: no delay cell, %.1f ps from the target" [$gate getName] $error]
  } else {
    lassign $best net px py master
    $input connect $net
    $delay_cell setLocation [expr {int($px)}] [expr {int($py)}]
    $delay_cell swapMaster [$db findMaster $master]
    puts [format "%s: %s fed from %s, %.1f ps from the target" [$gate getName] $master [$net getName] $best_cell_error]
  }
}
detailed_placement

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# The tree's new cells are joined to the supplies here. The repair stages
# hold every clock buffer, and global_connect skips a held cell.
global_connect

# ------------------------------------------------------------------------------
# Reports at SS
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_sinks $block $reports/6_snoop_clock_latency.txt
report_stage_timing $reports/6_snoop_clock.rpt
report_stage_summary $reports/6_snoop_clock_summary.txt [expr {[clock seconds] - $started}]

write_db $results/6_cts_snoop.odb

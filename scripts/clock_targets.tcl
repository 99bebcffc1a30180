# ============================================================================
# clock_targets.tcl
# Clock insertion, skew and partition latency, flat
# ============================================================================

set check_prefix   clock_targets
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Times in ps. The four placements match when the mean sink latency of each
# partition, seen from the clk port, spreads by no more than the third
# limit.
set insertion_limit         600.0
set skew_limit              100.0
set partition_spread_limit   25.0

# CHECK_SETTINGS may only tighten a limit
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source [readable $::env(CHECK_SETTINGS)]
}
if {$insertion_limit > 600.0 || $skew_limit > 100.0 || $partition_spread_limit > 25.0} {
  stop "a limit above the specification's 600, 100 and 25 ps"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Clocks are propagated with estimates too. A placed level has no tree
# yet, so its figures only show that the script runs.
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Every clock pin of a flop, latch or SRAM, in the top or in a partition.
# Clock gates are no registers and so no sinks.
set group_names [list top {*}[lmap partition $partitions {get_full_name $partition}]]
set clock_pins {}
set sinks {}
set unclocked {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {![dict exists $clock_pins $master]} {
    set names {}
    foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] {
      if {[get_property $lib_pin is_clock]} {
        lappend names [get_property $lib_pin name]
      }
    }
    dict set clock_pins $master $names
  }
  set kind [expr {$master in $macro_names ? "sram" : "flop"}]
  set name [get_full_name $cell]
  set group top
  foreach partition [lrange $group_names 1 end] {
    if {[string match $partition/* $name]} {
      set group $partition
    }
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni [dict get $clock_pins $master]} {
      continue
    }
    set latency [get_property $pin arrival_max_rise]
    if {![finite $latency]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend sinks [list $latency $group $kind [get_full_name $pin]]
  }
}

# Latencies are the rising edge's late arrivals. A sink reached by the
# falling edge would be counted half a period off.
set inverted [all_registers -edge_triggered -fall_clock [all_clocks]]

if {![llength $sinks]} {
  stop "no clock sinks found"
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest
lassign [lindex $sinks end] latest
set skew [expr {$latest - $earliest}]

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set flops [llength [lsearch -all -exact -index 2 $sinks flop]]
set srams [llength [lsearch -all -exact -index 2 $sinks sram]]
figure sinks [llength $sinks] "" "$flops flops, $srams SRAM"
figure sinks_without_clock [llength $unclocked] "" "limit 0"
figure sinks_on_falling_edge [llength $inverted] "" "limit 0"
figure insertion_max $latest ps "limit $insertion_limit"
figure insertion_min $earliest ps ""
figure skew $skew ps "limit $skew_limit"

if {[llength $unclocked]} {
  miss "[llength $unclocked] sinks without a clock arrival ([lrange $unclocked 0 2])"
}
if {[llength $inverted]} {
  miss "[llength $inverted] sinks on the falling edge"
}
if {$latest > $insertion_limit} {
  miss [format "insertion delay %.1f ps against %.1f ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  miss [format "skew %.1f ps against %.1f ps" $skew $skew_limit]
}

# ----------------------------------------------------------------------------
# Partition latency
# ----------------------------------------------------------------------------

set table {}
set means {}
foreach group $group_names {
  set members [lsearch -all -inline -exact -index 1 $sinks $group]
  if {![llength $members]} {
    stop "no clock sinks in $group"
  }
  dict set table $group all [summary [lmap sink $members {lindex $sink 0}]]
  foreach kind {flop sram} {
    set values [lmap sink [lsearch -all -inline -exact -index 2 $members $kind] {lindex $sink 0}]
    if {[llength $values]} {
      dict set table $group $kind [summary $values]
    }
  }
  lassign [dict get $table $group all] count minimum mean maximum
  set detail {}
  foreach kind {flop sram} {
    if {[dict exists $table $group $kind]} {
      lappend detail [format "%s %.1f" $kind [lindex [dict get $table $group $kind] 2]]
    }
  }
  figure latency_mean_$group $mean ps [join $detail {, }]
  if {$group ne "top"} {
    lappend means $mean
  }
}

set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
figure partition_spread $spread ps "limit $partition_spread_limit"
if {$spread > $partition_spread_limit} {
  miss [format "partition latency spread %.1f ps against %.1f ps" $spread $partition_spread_limit]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [setting FLAT_REPORT]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "$check: $top_netlist, $slice_netlist, parasitics $parasitics"
puts $channel "Late arrival of the rising edge at each clock sink, from the clk port, in ps"
puts $channel ""
puts $channel [format "%-12s %-6s %7s %9s %9s %9s" group kind sinks minimum mean maximum]
dict for {group kinds} $table {
  dict for {kind values} $kinds {
    puts $channel [format "%-12s %-6s %7d %9.1f %9.1f %9.1f" $group $kind {*}$values]
  }
}
puts $channel ""
puts $channel "Earliest sinks"
foreach sink [lrange $sinks 0 19] {
  puts $channel [format "%9.1f  %s" [lindex $sink 0] [lindex $sink 3]]
}
puts $channel ""
puts $channel "Latest sinks"
foreach sink [lrange $sinks end-19 end] {
  puts $channel [format "%9.1f  %s" [lindex $sink 0] [lindex $sink 3]]
}
if {[llength $unclocked]} {
  puts $channel ""
  puts $channel "Sinks without a clock arrival"
  puts $channel [join $unclocked \n]
}
close $channel

finish

# ============================================================================
# handoff_flat.tcl
# Flat path classes, partition ports and clock pins
# ============================================================================

set check_prefix   handoff_flat
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set period [get_property [get_clocks clk] period]
set entries {}
set clock_pins {}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set summary {}
foreach {name side} {setup max hold min} {
  lappend summary [format {"%s_wns": %.2f, "%s_tns": %.2f} \
    $name [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    $name [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# ----------------------------------------------------------------------------
# Worst paths by class
# ----------------------------------------------------------------------------

# A class holds the paths from one unit to another. A unit is a port without
# its index, or an instance one level below the top or below a partition,
# with the four partitions taken as one.
proc unit {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return [regsub {\[\d+\]$} $name ""]
  }
  set parts [split $name /]
  if {[string match u_slice* [lindex $parts 0]]} {
    return [expr {[llength $parts] > 3 ? "u_slice*/[lindex $parts 1]" : "u_slice*"}]
  }
  return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "dmx_top"}]
}

# Failing endpoints beyond this count go unclassed, and the tables say so
set class_limit 10000

set classes {}
foreach side {max min} {
  set table {}
  set ends [find_timing_paths -path_delay $side -group_path_count $class_limit \
    -endpoint_path_count 1 -slack_max 0]
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set key "[unit [[[$end path] start_path] pin]] -> [unit [$end pin]]"
    if {[dict exists $table $key]} {
      lassign [dict get $table $key] count worst total
      dict set table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    } else {
      dict set table $key [list 1 $slack $slack]
    }
  }
  set rows {}
  dict for {key values} $table {
    lappend rows [format {{"class": "%s", "paths": %d, "worst": %.2f, "total": %.2f}} $key {*}$values]
  }
  lappend classes [format {"%s": {"endpoints": %d, "limit": %d, "classes": [%s]}} \
    $side [llength $ends] $class_limit [join $rows ", "]]
}

# ----------------------------------------------------------------------------
# Partition port groups
# ----------------------------------------------------------------------------

# A group holds the ports of one interface and direction, named after the
# port without its index and last word (hdr_req_header gives hdr_req).
# Budgets hold in func mode only.
proc path_json {pins side} {
  sta::redirect_string_begin
  report_checks -through $pins -path_delay $side -format json
  set text [string trim [sta::redirect_string_end]]
  return [expr {[string match "\{*" $text] ? $text : "null"}]
}

if {$mode eq "func"} {
  set reference [get_full_name [lindex $partitions 0]]
  set groups {}
  foreach pin [get_pins $reference/*] {
    set port [string range [get_full_name $pin] [string length $reference/] end]
    set stem [regsub {\[\d+\]$} $port ""]
    if {$stem ne "clk"} {
      dict lappend groups "[regsub {_[^_]+$} $stem ""] [get_property $pin direction]" $port
    }
  }
  if {![dict size $groups]} {
    stop "no ports on $reference"
  }

  # OpenSTA prints each path as JSON with the arrival at every pin, from
  # which the tables read the partition's edge. A group without a timed
  # path gets null.
  foreach partition $partitions {
    set name [get_full_name $partition]
    dict for {group ports} $groups {
      set pins [lmap port $ports {get_pins $name/$port}]
      set stems [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port ""}]]
      foreach side {max min} {
        lappend entries [format {{"partition": "%s", "group": "%s", "ports": "%s", "side": "%s", "paths": %s}} \
          $name $group $stems $side [path_json $pins $side]]
      }
    }
  }
  figure port_groups [dict size $groups] "" "[llength $entries] path reports"

  # The clock pin's arrival is read at the cells that it drives inside the
  # partition, the earliest of them.
  foreach partition $partitions {
    set name [get_full_name $partition]
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets $name/clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[finite $arrival]} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      stop "no clock arrival at the cells behind $name/clk"
    }
    set arrival [tcl::mathfunc::min {*}$arrivals]
    lappend clock_pins [format {"%s": %.2f} $name $arrival]
    figure clock_pin_$name $arrival ps ""
  }
}

# ----------------------------------------------------------------------------
# Clock port
# ----------------------------------------------------------------------------

# Transition at the clk port behind the constraints' driving cell, and the
# load that the chip's driver sees
set clock_port [get_ports clk]
sta::redirect_string_begin
report_net clk
if {![regexp {Total capacitance: ([\d.]+)-([\d.]+)} [sta::redirect_string_end] -> load_min load_max]} {
  stop "report_net clk gave no capacitance"
}
set clock_slew [expr {max([get_property $clock_port slew_max_rise], [get_property $clock_port slew_max_fall])}]
figure clock_port_slew $clock_slew ps ""
set clock_port_figures [format {"slew": %.2f, "load_min": %s, "load_max": %s} $clock_slew $load_min $load_max]

# ----------------------------------------------------------------------------
# Figures file
# ----------------------------------------------------------------------------

set report [setting FLAT_REPORT]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "\{"
puts $channel [format {"check": "%s", "mode": "%s", "corner": "%s", "period": %s,} $check $mode $corner $period]
puts $channel [format {"top_netlist": "%s", "slice_netlist": "%s",} $top_netlist $slice_netlist]
puts $channel [format {"top_spef": "%s", "slice_spef": "%s", "sdc": "%s",} $top_spef $slice_spef $sdc_file]
puts $channel "[join $summary {, }],"
puts $channel "\"paths\": {[join $classes {, }]},"
puts $channel "\"clock_pins\": {[join $clock_pins {, }]},"
puts $channel "\"clock_port\": {$clock_port_figures},"
puts $channel "\"groups\": \[\n[join $entries ",\n"]\n\]"
puts $channel "\}"
close $channel

finish

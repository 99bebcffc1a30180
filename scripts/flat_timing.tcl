# ============================================================================
# flat_timing.tcl
# Flat setup and hold of dmx_top with its partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Figures and verdict
# ----------------------------------------------------------------------------

set misses {}
set estimate ""

proc stop {text} {
  global check check_prefix
  if {![info exists check]} {
    set check [expr {[info exists check_prefix] ? $check_prefix : "flat_timing"}]
  }
  puts "FAIL $check: $text"
  exit 1
}

proc figure {name value unit {limit ""}} {
  global estimate
  set shown $value
  if {![string is integer -strict $value] && [string is double -strict $value]} {
    set shown [format %.1f $value]
  }
  puts [format "%-28s %12s %-4s %-18s %s" $name $shown $unit $limit $estimate]
}

proc miss {text} {
  global misses estimate
  if {$estimate ne ""} {
    append text " ($estimate)"
  }
  lappend misses $text
}

proc finish {} {
  global check misses estimate
  if {[llength $misses]} {
    puts "FAIL $check: [join $misses {, }]"
    exit 1
  }
  puts [string trim "PASS $check [expr {$estimate ne "" ? "($estimate)" : ""}]"]
  exit 0
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not given"
  }
  return $default
}

# OpenSTA gives -INF where no clock arrives, which Tcl reads as a number
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc readable {file} {
  if {![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
  return $file
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner [setting FLAT_CORNER]
set mode   [setting FLAT_MODE]
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
if {![info exists check_prefix]} {
  set check_prefix flat_timing
}
set check ${check_prefix}_${mode}_$corner

set platform       [setting PLATFORM_DIR]
set top_netlist    [readable [setting FLAT_TOP_NETLIST]]
set slice_netlist  [readable [setting FLAT_SLICE_NETLIST]]
set sdc_file       [readable [setting FLAT_SDC constraints/dmx_top.sdc]]
set macro_names    [setting FLAT_MACROS "fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46"]

# Placed levels have no extracted parasitics. FLAT_PARASITICS=estimate
# takes placement estimates or none and keeps clocks ideal, and every
# figure then says so. Sign-off runs with the default.
set parasitics [setting FLAT_PARASITICS extracted]
switch -- $parasitics {
  extracted {
    set top_spef   [readable [setting FLAT_TOP_SPEF]]
    set slice_spef [readable [setting FLAT_SLICE_SPEF]]
  }
  estimate {
    set estimate estimate
    set top_spef   [setting FLAT_TOP_SPEF none]
    set slice_spef [setting FLAT_SLICE_SPEF none]
  }
  default {
    stop "FLAT_PARASITICS is '$parasitics', not extracted or estimate"
  }
}

puts "$check: dmx_top with dmx_slice partitions, $mode mode, $corner, $parasitics parasitics"

# ----------------------------------------------------------------------------
# Liberty, one corner
# ----------------------------------------------------------------------------

suppress_msg 1212

foreach vt {L R SL} {
  foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                  OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                  SEQ_%sVT_%s_nldm_220123.lib} {
    set file [readable $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]]
    if {[catch {read_liberty $file} message]} {
      stop "read_liberty $file: $message"
    }
  }
}

# The register files have a typical view only
foreach macro $macro_names {
  set file [readable $platform/lib/NLDM/$macro.lib]
  if {[catch {read_liberty $file} message]} {
    stop "read_liberty $file: $message"
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The partition is linked as its netlist, never as its Liberty view, so no
# dmx_slice Liberty may be read in this session.
foreach file [list $slice_netlist $top_netlist] {
  if {[catch {read_verilog $file} message]} {
    stop "read_verilog $file: $message"
  }
}

sta::redirect_string_begin
set failed [catch {link_design dmx_top} message]
set link_messages [sta::redirect_string_end]
if {$failed} {
  stop "link_design dmx_top: $message"
}

# Taps, fill and decap have no Liberty and stay black boxes
set black_boxes {}
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    lappend black_boxes $module
  }
}
if {[llength $black_boxes]} {
  stop "cells without Liberty or netlist: [lsort -unique $black_boxes]"
}

set partitions [get_cells -quiet -filter "ref_name == dmx_slice" *]
if {[llength $partitions] != 4} {
  stop "[llength $partitions] dmx_slice instances in the top netlist, not 4"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    stop "[get_full_name $partition] is not linked to the partition netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$top_spef ne "none"} {
  if {[catch {read_spef [readable $top_spef]} message]} {
    stop "read_spef $top_spef: $message"
  }
}
if {$slice_spef ne "none"} {
  foreach partition $partitions {
    set path [get_full_name $partition]
    if {[catch {read_spef -path $path [readable $slice_spef]} message]} {
      stop "read_spef -path $path $slice_spef: $message"
    }
  }
}

# Drivers of nets without load have no wires and are left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set lines [split $annotation \n]
set index [lsearch -regexp $lines {unannotated drivers}]
foreach line [lrange $lines [expr {$index + 1}] end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    break
  }
  # A driver pin without a net (a dummy load's output) drives nothing; a
  # name that is neither a pin nor a port counts as unannotated.
  set net {}
  set loads 1
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
    if {![llength $net] || $net eq "NULL"} {
      set net {}
      set loads 0
    }
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 1} {
    sta::redirect_string_begin
    report_net [get_full_name $net]
    regexp {Number of loads: (\d+)} [sta::redirect_string_end] -> loads
  }
  if {$loads} {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  stop "report_parasitic_annotation gave no count"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The constraints propagate the clocks once the tree is built. Port budgets
# then count from the mean arrival over the registers of both levels, where
# the top's own sign-off takes its own registers alone.
if {$parasitics eq "extracted"} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode

sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set sdc_messages [sta::redirect_string_end]
if {$failed} {
  stop "read_sdc $sdc_file: $message"
}

# In shift the constraints hold the SE pins of the scan flops rather than
# the port, which they can do only once the chains are stitched
if {$mode eq "shift" && ![llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]} {
  stop "no scan flops, so shift mode would hold scan enable at the port"
}

# Arrivals are read only after a full update
sta::worst_slack_cmd max

if {[info exists flat_load_only]} {
  return
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Slack in ps, setup and hold met at both corners in both modes
set setup_limit 0.0
set hold_limit  0.0

# CHECK_SETTINGS may only tighten a limit
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source [readable $::env(CHECK_SETTINGS)]
}
if {$setup_limit < 0.0 || $hold_limit < 0.0} {
  stop "a limit below 0 ps of slack is looser than the specification"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![finite [get_property $pin arrival_max_rise]]} {
    incr unclocked
  }
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

figure registers_without_clock $unclocked "" "limit 0"
figure unannotated_drivers $unannotated_count "" ""
figure unannotated_loaded_nets [llength $unannotated] "" \
  [expr {$parasitics eq "extracted" ? "limit 0" : ""}]
figure setup_wns $setup_wns ps "limit $setup_limit"
figure setup_tns $setup_tns ps ""
figure hold_wns $hold_wns ps "limit $hold_limit"
figure hold_tns $hold_tns ps ""

if {$unclocked} {
  miss "$unclocked registers without a clock arrival"
}
if {$parasitics eq "extracted" && [llength $unannotated]} {
  miss "[llength $unannotated] loaded nets without parasitics ([lrange $unannotated 0 2])"
}
foreach {kind value limit} [list setup $setup_wns $setup_limit hold $hold_wns $hold_limit] {
  if {![finite $value]} {
    miss "no $kind paths timed"
  } elseif {$value < $limit} {
    miss [format "%s WNS %.1f ps against %.1f ps" $kind $value $limit]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [setting FLAT_REPORT]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "$check: $top_netlist, $slice_netlist, $sdc_file, parasitics $parasitics"
puts $channel "SPEF: $top_spef, $slice_spef for [join [lmap partition $partitions {get_full_name $partition}] {, }]"
puts $channel $link_messages
puts $channel $annotation
puts $channel $sdc_messages
close $channel

report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report

finish

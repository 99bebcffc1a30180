# ==============================================================================
# report_util.tcl
# Stage timing and summary reports
# ==============================================================================

proc report_stage_timing {file} {
  set out [open $file w]
  close $out
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc report_stage_summary {file seconds} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set cells 0
  set taps 0
  set macros 0
  set flops 0
  set gates 0
  set cell_area 0.0
  set macro_area 0.0
  set vt_count [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match {FILLER*} $name] || [string match {DECAP*} $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr cells
    if {[string match SDFH* $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr vt_count $vt
    }
  }

  set out [open $file w]
  puts $out [format "%-26s %.3f x %.3f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $out [format "%-26s %.3f x %.3f um" core [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $out [format "%-26s %d" "standard cells" $cells]
  puts $out [format "%-26s %d" "scan flops" $flops]
  puts $out [format "%-26s %d" "clock gates" $gates]
  puts $out [format "%-26s %d" "taps and end caps" $taps]
  puts $out [format "%-26s %d" "macros" $macros]
  puts $out [format "%-26s %.1f um2" "cell area with taps" $cell_area]
  puts $out [format "%-26s %.1f um2" "macro area" $macro_area]
  puts $out [format "%-26s %.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {vt count} $vt_count {
    puts $out [format "%-26s %.1f %%" "${vt}VT share of cells" [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $out [format "%-26s %.1f ps" "worst setup slack, $::env(TIMING_CORNER)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "%-26s %.1f ps" "total negative slack, $::env(TIMING_CORNER)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "%-26s %d s" "stage runtime" $seconds]
  close $out
}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# MAX_WIRE_LENGTH (um) makes the electrical repair put repeaters on long
# nets. At the top, nets that met the slew limit on placement estimates
# reached 411 ps on global routes (write-bus slot select to the north
# corridor), and the repair on global routes did not finish.
proc wire_length_limit {} {
  if {[info exists ::env(MAX_WIRE_LENGTH)]} {
    return [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
  }
  return {}
}

# ==============================================================================
# eco_vt.tcl
# Threshold-only setup repair on a routed level (stage 8_eco_vt)
# ==============================================================================
# The ECO before this stage routes every signal net again, and its routed
# result read a few picoseconds of setup left (slice_route_7: -3.6 ps and
# TNS -12.6 ps at SS on the table's line registers). A swap between the
# LVT, RVT and SLVT flavour of a cell keeps its outline, so this stage
# repairs setup by threshold swaps alone, on the extracted parasitics of its
# input, and routes only the swapped cells' nets again. It stops with an
# error if a cell changes its footprint or if hold at any loaded corner ends
# below zero.

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl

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
  -skip_buffering -skip_buffer_removal -skip_size_down -match_cell_footprint

# Every change must be a threshold swap of the same cell
set swaps 0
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
      error "eco_vt: $name changed from $old to $master"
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
puts [format "After: %d threshold swaps, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $swaps [worst_slack -max] [total_negative_slack -max] $hold]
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

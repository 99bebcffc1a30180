# ==============================================================================
# eco.tcl
# Timing ECO on the routed partition
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl

set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
# The extraction rules hold one corner, so the routed SPEF serves SS and FF
# alike, as it does at sign-off.
set spef [file rootname $results/$::env(STAGE_INPUT)].spef
if {[info exists ::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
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
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.10

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
# On a routed database repair_timing builds its buffer trees from global
# routes, and it stopped with RSZ-0074 where a resized driver's pin had left
# its route. The repair is therefore run as on a placed design: the nets it
# changes are estimated from placement, and the others keep their extracted
# parasitics. The estimate read 15 to 18 ps short of the routed wire on a
# 23-load net, so setup is repaired to a margin above that.
set setup_margin 20
set hold_margin  10
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

global_route -start_incremental

rename design_is_routed routed_design_check
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement

# The enable of the RwD input clock gates comes from a port with little
# left of its budget, and the repair found no move on it in 150 passes, so
# each endpoint gets a bounded number of passes.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -max_passes 30 -max_iterations $::env(REPAIR_PASSES) -verbose
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose

rename design_is_routed {}
rename routed_design_check design_is_routed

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

# ------------------------------------------------------------------------------
# Detailed routing and antennas
# ------------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/8_eco_drc.rpt \
  -output_maze $reports/8_eco_maze.log \
  -droute_end_iter 64 \
  -verbose 1

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route \
    -output_drc $reports/8_eco_drc.rpt \
    -droute_end_iter 64
  incr rounds
}
check_antennas -report_file $reports/8_eco_antennas.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
# Extraction drops the router's patch shapes from the wires, so the database,
# DEF and netlist are written before it.
write_db $results/8_route.odb
write_def $results/8_route.def
write_verilog $results/8_route.v

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef
read_corner_spef $corners $results/8_route.spef

report_stage_timing $reports/8_route.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $reports/8_route.rpt
report_stage_summary $reports/8_route_summary.txt [expr {[clock seconds] - $started}]

set out [open $reports/8_eco_changes.txt w]
puts $out [format "%-26s %d" "cells added" $added]
puts $out [format "%-26s %d" "cells removed" $removed]
puts $out [format "%-26s %d" "cells resized" $resized]
puts $out [format "%-26s %d" "cells swapped to other Vt" $swapped]
puts $out [format "%-26s %d" "cells moved" $moved]
puts $out [format "%-26s %d" "nets rerouted" $rerouted]
puts $out [format "%-26s %.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

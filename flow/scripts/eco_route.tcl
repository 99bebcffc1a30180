# ==============================================================================
# eco_route.tcl
# Detailed routing of an ECO's changed nets (sourced by eco.tcl, or run alone
# on 8_eco_grt.odb)
# ==============================================================================

if {![info exists block]} {
  set started [clock seconds]
  set ::clock_tree_built 1
  source $::env(FLOW_SCRIPTS)/open.tcl
  source $::env(FLOW_SCRIPTS)/report_util.tcl
  set block [ord::get_db_block]
}

# The router stopped ten minutes in with DRT-1231 (a pin without an access
# point) on a scan-enable pin of a register whose own nets kept their wires
# while a neighbouring net was rerouted (slice_route_4). Every signal net of
# a cell that touches an unrouted net loses its wire too and is routed again
# on its guides; clock nets keep theirs.
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $net
  }
}
set cells [dict create]
foreach net $unrouted {
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
set widened 0
dict for {name inst} $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr widened
    }
  }
}
puts "ECO routing: [llength $unrouted] unrouted nets on [dict size $cells] cells; $widened more nets unrouted"

# With the neighbours unrouted as well, the third pass still stopped with
# DRT-1231 on another scan-enable pin (slice_route_4). ECO_ROUTE_ALL=1
# unroutes every signal net and routes the whole level again on its global
# guides; clock and supply nets keep their wires.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set all 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all
    }
  }
  puts "ECO routing: every signal net unrouted ($all more nets)"
}

if {![info exists eco_stage]} {
  set eco_stage 8_eco
}
set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
detailed_route \
  -output_drc $reports/${eco_stage}_drc.rpt \
  -output_maze $reports/${eco_stage}_maze.log \
  -droute_end_iter $iterations \
  -verbose 1

# ANTENNA_ROUNDS bounds the repair rounds (default 3), each with its own
# detailed routing.
set antenna_rounds 3
if {[info exists ::env(ANTENNA_ROUNDS)]} {
  set antenna_rounds $::env(ANTENNA_ROUNDS)
}
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  repair_antennas
  detailed_route \
    -output_drc $reports/${eco_stage}_drc.rpt \
    -droute_end_iter $iterations
  incr rounds
}
check_antennas -report_file $reports/${eco_stage}_antennas.rpt

# The stage that sources this file may name its output (eco_vt.tcl)
if {![info exists eco_stage]} {
  set eco_stage 8_eco
}
report_stage_summary $reports/${eco_stage}_summary.txt [expr {[clock seconds] - $started}]

# Fill, the final database and extraction follow in finish.tcl
write_db $results/${eco_stage}.odb

# ==============================================================================
# electrical.tcl
# Ties, long nets and slew repaired on global routes
# ==============================================================================

set started [clock seconds]
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/grt_util.tcl

set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# ------------------------------------------------------------------------------
# Cells that drive nothing
# ------------------------------------------------------------------------------
# The top's netlist holds 329 combinational cells from synthesis whose
# outputs have no load (212 BUFx2 and 55 INVx1 among them, on module outputs
# that the parent leaves open). With nothing to pull them, the placer put
# 170 of them at the middle of the die, in the channel between slices 1 and
# 2 among the partitions' pins, and tie insertion gave each of the 190
# unloaded buffers with a constant input a tie of its own beside it. Such
# cells are removed, and those before them that then drive nothing (89 at
# the top); registers, held cells and cells on a clock net stay, so the
# tree's balancing loads (clkload*) are kept.
proc dead_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr outputs
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc remove_dead_cells {block} {
  set removed 0
  set candidates [$block getInsts]
  while {[llength $candidates]} {
    set inputs {}
    foreach inst $candidates {
      if {![dead_cell $inst]} {
        continue
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      foreach net $nets {
        if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            lappend inputs [[$iterm getInst] getName]
          }
        }
      }
    }
    set candidates {}
    foreach name [lsort -unique $inputs] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend candidates $inst
      }
    }
  }
  puts "Cells that drove nothing, removed: $removed"
}

# ------------------------------------------------------------------------------
# Electrical repair on global routes
# ------------------------------------------------------------------------------
# The top skips the whole repair of grt.tcl (GRT_REPAIR=0), and on its global
# routes it read 697 nets longer than the wire limit, slews of 380 to 451 ps
# into the write-bus line gates' enables, and 1,288 ps at the far pins of a
# single tie-low cell of the crossbar that fed constant registers of all four
# slices along the column. The ties get one cell near each load, and the long
# nets repeaters, with the clock cells held; unlike setup repair here, this
# takes about two minutes at the top.
hold_clock_cells $block
set_routing_reserve
# The routes of the nets that lose pins are made again before any repair
# reads them.
global_route -start_incremental
remove_dead_cells $block
global_route -end_incremental -allow_congestion
global_route -start_incremental
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$tie_cell] 0]
  if {$lib_cell eq ""} {
    error "no Liberty cell $tie_cell"
  }
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0.5 $library/$tie_cell/$tie_port
}
estimate_parasitics -global_routing
repair_design {*}[wire_length_limit]
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_electrical_congestion.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/7_electrical.rpt
report_stage_timing $reports/7_electrical_timing.rpt
report_stage_summary $reports/7_electrical_summary.txt [expr {[clock seconds] - $started}]

write_db $results/7_electrical.odb

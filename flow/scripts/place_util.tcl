# ==============================================================================
# place_util.tcl
# Placement helpers: logic of a late input port pulled toward it
# ==============================================================================

# The global placer puts the gates that decode a late input next to the
# registers and control logic they share inputs with, not next to the port.
# In slice_route_10 the write stage's select gates on wbus_taken sat 35 um
# from the port and 15 um beyond the centre of the 128 head registers that
# they select, and the path missed by 35 ps at sign-off. The timing-driven
# placer does not weigh the path, because with ideal clocks it does not rank
# among the worst.
#
# pull_port_cone moves the combinational cells within `depth` levels of the
# port, and the registers that those cells load directly, onto one point:
# `share` of the way from the port's pin to the centre of the registers
# that the port reaches within `depth` + 3 levels (the data registers that
# it selects). The detailed placer then spreads them into free sites around
# that point, and the repair after it buffers their fanout from there.
proc pin_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "pull_port_cone: port [$bterm getName] has no pin"
}

proc pull_port_cone {block port depth share report} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pull_port_cone: no port $port"
  }
  lassign [pin_centre $bterm] port_x port_y

  set seen      [dict create]
  set moved     {}
  set reached   {}
  set frontier  [list [$bterm getNet]]
  for {set level 1} {$level <= $depth + 3} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name] || [$inst isFixed]} {
          continue
        }
        dict set seen $name 1
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [string match ICG* $master_name] || [string match TIE* $master_name]} {
          continue
        }
        if {[$master isSequential]} {
          if {$level <= $depth + 1} {
            lappend moved $inst
          } else {
            lappend reached $inst
          }
          continue
        }
        if {$level <= $depth} {
          lappend moved $inst
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {![llength $moved] || ![llength $reached]} {
    error "pull_port_cone: $port reaches [llength $moved] cells to move and [llength $reached] registers"
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach inst $reached {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $reached]}]
  set centre_y [expr {$sum_y / [llength $reached]}]
  set target_x [expr {int($port_x + $share * ($centre_x - $port_x))}]
  set target_y [expr {int($port_y + $share * ($centre_y - $port_y))}]

  set dbu [[$block getTech] getDbUnitsPerMicron]
  set out [open $report a]
  puts $out [format "%s: %d cells moved to (%.2f, %.2f) um; %d registers reached, centre (%.2f, %.2f) um; pin (%.2f, %.2f) um" \
    $port [llength $moved] [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] \
    [llength $reached] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
    [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]
  foreach inst $moved {
    lassign [$inst getLocation] x y
    puts $out [format "  %-48s %-24s from (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setLocation $target_x $target_y
  }
  close $out
  puts [format "pull_port_cone %s: %d cells to (%.2f, %.2f) um" $port [llength $moved] \
    [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]
}

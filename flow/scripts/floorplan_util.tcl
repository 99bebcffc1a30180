# ==============================================================================
# floorplan_util.tcl
# Procedures shared by both floorplans
# ==============================================================================

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Standard-cell area, macro area and the area that the scan swap will add
proc cell_areas {block} {
  set db   [ord::get_db]
  set dbu  [$block getDbUnitsPerMicron]
  set cell_area  0.0
  set macro_area 0.0
  set scan_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x[0-9])_(.*)$} [$master getName] -> drive suffix]} {
      set twin [$db findMaster SDFH${drive}_$suffix]
      set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
    }
  }
  return [list $cell_area $macro_area $scan_area]
}

# Macro instances of one master whose names match, in name order
proc macros_matching {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no $master_name instance matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place a macro in R0 against the north or south core edge. The origin is kept
# on the 48 nm M4 pitch so that the pins sit on tracks.
proc place_macro_at {inst x y {orientation R0}} {
  set x [snap_down $x 0.054]
  set y [snap_down $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc place_flush {inst x side core_y0 core_y1 {orientation R0}} {
  if {$side eq "north"} {
    set y [snap_down [expr {$core_y1 - [macro_height $inst]}] 0.048]
  } else {
    set y [snap_up $core_y0 0.048]
  }
  place_macro_at $inst $x $y $orientation
}

# Port names for a list of patterns, in pattern order, buses from the most
# significant bit down
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {$name ni $names} {
        lappend group $name
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary -decreasing $group]
  }
  return $names
}

# Spread pins evenly from north to south between two heights on an edge,
# alternating over the given layers, each on its own track
proc place_edge_pins {names edge low high layers} {
  set tracks {M4 {0.012 0.048} M6 {0.016 0.064}}
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set x [expr {$edge eq "west" ? [$die xMin] / double($dbu) : [$die xMax] / double($dbu)}]
  set count [llength $names]
  set step  [expr {($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch
    set y [expr {$high - ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.192 $width] -force_to_die_boundary
    incr index
  }
}

# Outline and utilization of the current floorplan
proc report_outline {block file} {
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  lassign [cell_areas $block] cell_area macro_area scan_area
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set out [open $file w]
  puts $out [format "%-22s %.3f x %.3f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $out [format "%-22s %.3f x %.3f um at (%.3f, %.3f)" core \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
  puts $out [format "%-22s %.1f um2" "standard cells" $cell_area]
  puts $out [format "%-22s %.1f um2" macros $macro_area]
  puts $out [format "%-22s %.1f um2" "scan swap to come" $scan_area]
  puts $out [format "%-22s %.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out [format "%-40s %-20s %-4s (%.3f, %.3f) - (%.3f, %.3f)" [$inst getName] \
        [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  close $out
}

# Anchor the instances matching a list of patterns in a box (um): each
# takes the next free site, row by row from the box's south-west corner,
# spaced by the width of the given master (the scan flop that replaces a
# plain one keeps its origin), and is fixed there. Placement and repair then
# build the logic around them. Each pattern must match. Regions were tried
# first: with four exclusive regions the global placer ended 47% longer in
# wire (top_x1).
proc anchor_instances {block name box patterns width_master} {
  set db  [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set width [[$db findMaster $width_master] getWidth]

  set members {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        incr matched
      }
    }
    if {!$matched} {
      error "anchor $name: no instance matches $pattern"
    }
  }

  # Cells already placed in the box, such as taps
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set b [$inst getBBox]
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        lappend occupied [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set b [$row getBBox]
    if {[$b yMin] >= $y0 && [$b yMax] <= $y1} {
      lappend rows [list [$b yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  set placed 0
  foreach entry $rows {
    lassign $entry y row
    set site   [[$row getSite] getWidth]
    set height [[$row getBBox] dy]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + int(ceil(double($x0 - $origin) / $site)) * $site}]
    while {$placed < [llength $members] && $x + $width <= $x1} {
      set free 1
      foreach box $occupied {
        lassign $box bx0 by0 bx1 by1
        if {$x + $width > $bx0 && $x < $bx1 && $y + $height > $by0 && $y < $by1} {
          set free 0
          set x [expr {$origin + int(ceil(double($bx1 - $origin) / $site)) * $site}]
          break
        }
      }
      if {!$free} {
        continue
      }
      set inst [lindex $members $placed]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      incr placed
      set x [expr {$x + $width}]
    }
  }
  if {$placed < [llength $members]} {
    error "anchor $name: [llength $members] instances, room for $placed"
  }
  puts [format "anchor %s: %d instances in (%.2f %.2f) (%.2f %.2f)" $name $placed \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  return $placed
}

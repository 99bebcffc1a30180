# ============================================================================
# floorplan_targets.tcl
# Utilization, channels, hold-buffer area and SLVT share
# ============================================================================

set check   floorplan_targets
set misses  {}

proc stop {text} {
  global check
  puts "FAIL $check: $text"
  exit 1
}

proc figure {name value unit {limit ""}} {
  set shown $value
  if {![string is integer -strict $value] && [string is double -strict $value]} {
    set shown [format %.2f $value]
  }
  puts [format "%-32s %10s %-4s %s" $name $shown $unit $limit]
}

proc miss {text} {
  global misses
  lappend misses $text
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Percent and um
set utilization_low    53.0
set utilization_high   55.0
set channel_limit      12.0
set hold_area_limit    10.0
set slvt_limit         28.0

# CHECK_SETTINGS may only tighten a limit
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}
if {$utilization_low < 53.0 || $utilization_high > 55.0 || $channel_limit > 12.0
    || $hold_area_limit > 10.0 || $slvt_limit > 28.0} {
  stop "a limit looser than the specification"
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# Each level is read into a database of its own, so that both are open in
# one session.
proc open_level {variable design} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not given"
  }
  set file $::env($variable)
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message]} {
    stop "read_db $file: $message"
  }
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $design} {
    stop "$file holds [$block getName], not $design"
  }
  puts "$design from $file"
  return $block
}

set slice_block [open_level TARGETS_SLICE_DB dmx_slice]
set top_block   [open_level TARGETS_TOP_DB   dmx_top]

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------

# Fill and decap are left out everywhere. Taps count as cell area but not
# as cells. OpenROAD names the buffers of hold repair holdN, and the top's
# hold stage names its chain buffers hold_chainN (hold_util.tcl).
proc census {block} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set counts [dict create cells 0 slvt 0 hold 0 taps 0 macros 0]
  set areas  [dict create cells 0.0 hold 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {(^|/)hold(_chain)?[0-9]+$} [$inst getName]]} {
      dict incr counts hold
      dict set areas hold [expr {[dict get $areas hold] + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / ($micron * $micron)}]
  return [dict create counts $counts areas $areas core $core_area]
}

# A routed level without a single hold buffer means that the name pattern
# has stopped matching the flow's buffers.
proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set slice [census $slice_block]
set top   [census $top_block]

set partitions {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "dmx_slice"} {
    lappend partitions $inst
  }
}
set copies [llength $partitions]
if {$copies != 4} {
  stop "$copies dmx_slice instances in the top, not 4"
}

foreach level {slice top} block [list $slice_block $top_block] {
  set data [set $level]
  if {[dict get $data counts cells] == 0} {
    stop "no standard cells in [$block getName]"
  }
  figure [$block getName]_cells [dict get $data counts cells] "" \
    "[dict get $data counts taps] taps, [dict get $data counts macros] macros"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set utilization [expr {100.0 * ([dict get $slice areas cells] + [dict get $slice areas macros]) / [dict get $slice core]}]
figure dmx_slice_utilization $utilization % "limit $utilization_low to $utilization_high"
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  miss [format "dmx_slice utilization %.2f%% against %.1f to %.1f%%" $utilization $utilization_low $utilization_high]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The partitions stand in one column, with the top logic on one long side.
# Channels lie between neighbours in the column, and between the column and
# the core edge or macro that faces its other long side and its two ends.
set micron [expr {double([$top_block getDbUnitsPerMicron])}]
set core [$top_block getCoreArea]
set column [lsort -command {apply {{a b} {
    expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
  }}} $partitions]
set boxes [lmap inst $column {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

for {set index 1} {$index < $copies} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] x0 y0 x1 y1
  lassign [lindex $boxes $index] u0 v0 u1 v1
  if {$u1 <= $x0 || $u0 >= $x1} {
    stop "[[lindex $column $index] getName] is not in one column with [[lindex $column [expr {$index - 1}]] getName]"
  }
}

# Nearest facing edge of another macro or of the core, from one side of a box
proc facing_gap {block box side} {
  lassign $box x0 y0 x1 y1
  set core [$block getCoreArea]
  switch -- $side {
    north { set gap [expr {[$core yMax] - $y1}] }
    south { set gap [expr {$y0 - [$core yMin]}] }
    east  { set gap [expr {[$core xMax] - $x1}] }
    west  { set gap [expr {$x0 - [$core xMin]}] }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    set overlap_x [expr {[$other xMax] > $x0 && [$other xMin] < $x1}]
    set overlap_y [expr {[$other yMax] > $y0 && [$other yMin] < $y1}]
    switch -- $side {
      north { if {$overlap_x && [$other yMin] >= $y1} { set gap [expr {min($gap, [$other yMin] - $y1)}] } }
      south { if {$overlap_x && [$other yMax] <= $y0} { set gap [expr {min($gap, $y0 - [$other yMax])}] } }
      east  { if {$overlap_y && [$other xMin] >= $x1} { set gap [expr {min($gap, [$other xMin] - $x1)}] } }
      west  { if {$overlap_y && [$other xMax] <= $x0} { set gap [expr {min($gap, $x0 - [$other xMax])}] } }
    }
  }
  return $gap
}

set channels {}
for {set index 1} {$index < $copies} {incr index} {
  set upper [lindex $column [expr {$index - 1}]]
  set lower [lindex $column $index]
  set gap [expr {([lindex $boxes [expr {$index - 1}] 1] - [lindex $boxes $index 3]) / $micron}]
  lappend channels "[$upper getName]_[$lower getName]" $gap
}

foreach {name gap} $channels {
  figure channel_$name $gap um "limit $channel_limit"
  if {$gap <= 0.0 || $gap > $channel_limit} {
    miss [format "channel %s %.2f um against %.1f um" $name $gap $channel_limit]
  }
}

# The strip along the outer long side and the corridors north and south of
# the column lie between a partition and the core edge. They are top-level
# area with widths of their own (Specification, floorplan), so they are
# reported without a limit.
set east 1e30
set west 1e30
foreach box $boxes {
  set east [expr {min($east, [facing_gap $top_block $box east])}]
  set west [expr {min($west, [facing_gap $top_block $box west])}]
}
set outer [expr {$east <= $west ? "east" : "west"}]
set edges {}
foreach inst $column box $boxes {
  lappend edges "[$inst getName]_$outer" [expr {[facing_gap $top_block $box $outer] / $micron}]
}
lappend edges "[[lindex $column 0] getName]_north" [expr {[facing_gap $top_block [lindex $boxes 0] north] / $micron}]
lappend edges "[[lindex $column end] getName]_south" [expr {[facing_gap $top_block [lindex $boxes end] south] / $micron}]

foreach {name gap} $edges {
  figure edge_$name $gap um "no limit"
  if {$gap <= 0.0} {
    miss [format "partition %s touches the core edge" $name]
  }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

set hold_slice [share [dict get $slice areas hold] [dict get $slice areas cells]]
set hold_top   [share [dict get $top areas hold] [dict get $top areas cells]]
set hold_all   [share [expr {$copies * [dict get $slice areas hold] + [dict get $top areas hold]}] \
                      [expr {$copies * [dict get $slice areas cells] + [dict get $top areas cells]}]]

foreach level {slice top} block [list $slice_block $top_block] value [list $hold_slice $hold_top] {
  set design [$block getName]
  set count [dict get [set $level] counts hold]
  figure ${design}_hold_area $value % "$count buffers, limit below $hold_area_limit"
  if {$count == 0 && [routed $block]} {
    miss "no hold buffers in routed $design"
  }
  if {$value >= $hold_area_limit} {
    miss [format "%s hold-buffer area %.2f%% against %.1f%%" $design $value $hold_area_limit]
  }
}
figure both_levels_hold_area $hold_all % "limit below $hold_area_limit"
if {$hold_all >= $hold_area_limit} {
  miss [format "hold-buffer area of both levels %.2f%% against %.1f%%" $hold_all $hold_area_limit]
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set slvt_slice [share [dict get $slice counts slvt] [dict get $slice counts cells]]
set slvt_top   [share [dict get $top counts slvt] [dict get $top counts cells]]
set slvt_all   [share [expr {$copies * [dict get $slice counts slvt] + [dict get $top counts slvt]}] \
                      [expr {$copies * [dict get $slice counts cells] + [dict get $top counts cells]}]]

foreach name {dmx_slice_slvt dmx_top_slvt both_levels_slvt} value [list $slvt_slice $slvt_top $slvt_all] {
  figure $name $value % "limit $slvt_limit"
  if {$value > $slvt_limit} {
    miss [format "%s %.2f%% against %.1f%%" $name $value $slvt_limit]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses]} {
  puts "FAIL $check: [join $misses {, }]"
  exit 1
}
puts "PASS $check"

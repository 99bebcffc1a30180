# ============================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan targets
# ============================================================================

# openroad -exit -no_init scripts/check_floorplan.tcl, with
#   FLOORPLAN_DB        placed database (.odb)
#   FLOORPLAN_SETTINGS  the flow's settings files of that level (config.mk
#                       and Tcl), searched in order for each setting
# Every item prints PASS or FAIL with its figure. An item that cannot be
# evaluated fails too, and any failure gives exit status 1.

set failures 0

proc item {name passed figure} {
  global failures
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $figure]
  } else {
    puts [format "FAIL  %-28s %s" $name $figure]
    incr failures
  }
}

proc finish {} {
  global failures
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {FLOORPLAN_DB FLOORPLAN_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    item inputs/$name 0 "not given"
    finish
  }
}
foreach file [list $::env(FLOORPLAN_DB) {*}$::env(FLOORPLAN_SETTINGS)] {
  if {![file readable $file]} {
    item inputs/[file tail $file] 0 "missing"
    finish
  }
}

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set design [$block getName]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Targets by level
switch -- $design {
  dmx_slice {
    set utilization_target 54.0
    set top_layer          M6
  }
  dmx_top {
    set utilization_target {}
    set top_layer          M7
  }
  default {
    item inputs/design 0 "unknown design $design"
    finish
  }
}

# The first settings file and pattern that match give the value, whether
# the flow states it in make or in Tcl.
proc flow_setting {patterns} {
  foreach file $::env(FLOORPLAN_SETTINGS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach pattern $patterns {
      if {[regexp -line -- $pattern $text -> value]} {
        return $value
      }
    }
  }
  return ""
}

set flow_utilization [flow_setting {
  {^\s*set\s+routed_utilization\s+([0-9.]+)}
  {^\s*(?:export\s+)?CORE_UTILIZATION\s*[?:]?=\s*([0-9.]+)}
}]
set flow_halo [flow_setting {
  {^\s*set\s+halo\s+([0-9.]+)}
  {-halo_width_x\s+([0-9.]+)}
  {^\s*(?:export\s+)?MACRO_ROWS_HALO_X\s*[?:]?=\s*([0-9.]+)}
}]
set flow_layer [flow_setting {
  {^\s*set_routing_layers\s.*-signal\s+\w+-(\w+)}
  {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[?:]?=\s*(\w+)}
}]

puts "design $design from $::env(FLOORPLAN_DB), settings from $::env(FLOORPLAN_SETTINGS)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps, ties and macros over the core; fill and decap left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match {*DECAP*} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]

puts [format "      %-28s %d" placement/unplaced $unplaced]

# Later stages only add cells (clock tree, hold and repair buffers), by about
# ten points, so the placed figure must lie below the routed target and
# within twelve points of it.
if {$utilization_target ne {}} {
  set low  [expr {$utilization_target - 12.0}]
  set high [expr {$utilization_target + 1.0}]
  item utilization/placed \
    [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (from %.0f to %.0f%%)" $utilization $low $high]

  # The flow states the routed figure, as a fraction or in percent
  set flow_target $flow_utilization
  if {[string is double -strict $flow_target] && $flow_target <= 1.0} {
    set flow_target [expr {100.0 * $flow_target}]
  }
  item utilization/flow_target \
    [expr {[string is double -strict $flow_target] && abs($flow_target - $utilization_target) <= 1.0}] \
    "'$flow_utilization' (limit [format %.0f $utilization_target] +- 1%)"
} else {
  puts [format "      %-28s %.1f%% (no target at this level)" utilization/placed $utilization]
}

# ----------------------------------------------------------------------------
# Keep-outs around macros
# ----------------------------------------------------------------------------

# Rows must keep clear of each macro by the flow's halo, or else by the
# halo stored on the instance, so that no cell can be legalized there.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows [lmap row [$block getRows] { $row getBBox }]

foreach macro $macros {
  set name [$macro getName]
  set halo_x $flow_halo
  set halo_y $flow_halo
  set stored [$macro getHalo]
  if {$halo_x eq "" && $stored ne "NULL" && $stored ne ""} {
    set halo_x [expr {min([$stored xMin], [$stored xMax]) / $micron}]
    set halo_y [expr {min([$stored yMin], [$stored yMax]) / $micron}]
  }
  if {![string is double -strict $halo_x] || ![string is double -strict $halo_y] || $halo_x <= 0 || $halo_y <= 0} {
    item keepout/$name 0 "no halo in the settings or on the instance ('$halo_x')"
    continue
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $micron)}]
  set y0 [expr {[$box yMin] - round($halo_y * $micron)}]
  set x1 [expr {[$box xMax] + round($halo_x * $micron)}]
  set y1 [expr {[$box yMax] + round($halo_y * $micron)}]
  set inside 0
  foreach row $rows {
    if {[$row xMax] > $x0 && [$row xMin] < $x1 && [$row yMax] > $y0 && [$row yMin] < $y1} {
      incr inside
    }
  }
  item keepout/$name [expr {$inside == 0}] \
    [format "%d rows within the %.2f x %.2f um halo" $inside $halo_x $halo_y]
}
if {![llength $macros]} {
  item keepout 0 "no macros found"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc wanted_side {design name} {
  if {$design eq "dmx_top"} {
    if {[regexp {^(link_|scan_|clk$|rst_n$)} $name]} {
      return west
    }
    if {[regexp {^(mc|ce_)} $name]} {
      return east
    }
    return none
  }
  # Partition: the memory-controller ports and the taken strobe that
  # enables the same output stage leave east, everything else west.
  if {[regexp {^(mc_|wbus_taken$)} $name]} {
    return east
  }
  return west
}

set die [$block getDieArea]
array set misplaced {west {} east {} none {} unplaced {}}
array set counted {west 0 east 0}
set north_south {}
set heights {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want [wanted_side $design $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend misplaced(unplaced) $name
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  if {$side in {north south}} {
    lappend north_south "$name:$side"
  }
  if {[regexp {^(mc[0-3]|ce)_} $name -> group]} {
    dict lappend heights $group [expr {$y / $micron}]
  }
  if {$side ne $want} {
    lappend misplaced($want) "$name:$side"
  } else {
    incr counted($side)
  }
}

foreach want {west east} {
  set wrong $misplaced($want)
  item pins/$want [expr {![llength $wrong]}] \
    "$counted($want) on the $want edge, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}
item pins/north_south [expr {![llength $north_south]}] \
  "[llength $north_south] on the north or south edge [lrange $north_south 0 4]"
item pins/named [expr {![llength $misplaced(none)]}] \
  "[llength $misplaced(none)] pins that no side rule names [lrange $misplaced(none) 0 4]"
item pins/placed [expr {![llength $misplaced(unplaced)]}] \
  "[llength $misplaced(unplaced)] pins not placed [lrange $misplaced(unplaced) 0 4]"

# Top: memory-controller ports in slice order from the north, and the
# coherence-engine port between slices 1 and 2
if {$design eq "dmx_top"} {
  set means {}
  foreach group {mc0 mc1 ce mc2 mc3} {
    if {![dict exists $heights $group]} {
      lappend means {}
      continue
    }
    set values [dict get $heights $group]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set ordered [expr {[lsearch $means {}] < 0}]
  for {set index 1} {$ordered && $index < [llength $means]} {incr index} {
    if {[lindex $means [expr {$index - 1}]] <= [lindex $means $index]} {
      set ordered 0
    }
  }
  item pins/slice_order $ordered \
    "mean heights of mc0, mc1, ce, mc2, mc3: [lmap value $means { expr {$value eq {} ? {none} : [format %.1f $value]} }] um"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Every SRAM pin lies on one edge. That edge must face the cells that
# drive and read the macro: most of them lie on the pin side of its centre.
set srams 0
foreach macro $macros {
  if {![string match fakeregfile_* [[$macro getMaster] getName]]} {
    continue
  }
  incr srams
  set box [$macro getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  set logic {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      lappend logic [expr {([$cell xMin] + [$cell xMax]) / 2.0 - $centre_x}] \
                    [expr {([$cell yMin] + [$cell yMax]) / 2.0 - $centre_y}]
    }
  }
  set name [$macro getName]
  if {!$pins || ![llength $logic]} {
    item orientation/$name 0 "no connected signal pins"
    continue
  }
  set pin_dx [expr {$pin_x / $pins - $centre_x}]
  set pin_dy [expr {$pin_y / $pins - $centre_y}]
  if {abs($pin_dx) >= abs($pin_dy)} {
    set pin_side [expr {$pin_dx < 0 ? "west" : "east"}]
    set axis 0
    set sign [expr {$pin_dx < 0 ? -1 : 1}]
  } else {
    set pin_side [expr {$pin_dy < 0 ? "south" : "north"}]
    set axis 1
    set sign [expr {$pin_dy < 0 ? -1 : 1}]
  }
  set facing 0
  set beyond 0
  foreach {dx dy} $logic {
    if {$sign * [lindex [list $dx $dy] $axis] > 0} {
      incr facing
    } else {
      incr beyond
    }
  }
  item orientation/$name [expr {$facing >= $beyond}] \
    "[$macro getOrient], pins $pin_side, $facing connected cells on that side, $beyond behind"
}
if {!$srams} {
  item orientation 0 "no SRAM macros found"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Buffers, inverters and lockup latches pass the chain on
proc pass_through {inst input} {
  set master [[$inst getMaster] getName]
  if {[string match DLL* $master] && [[$input getMTerm] getName] eq "D"} {
    return [output_nets $inst]
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs == 1 && ![[$inst getMaster] isBlock] && ![is_flop $inst]} {
    return [output_nets $inst]
  }
  return {}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Next stops of a chain from a net: scan inputs of flops, scan inputs of a
# partition, or a scan output port
proc next_stops {net} {
  set stops {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend stops [list flop $inst]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend stops [list block $inst $bit]
        }
      } elseif {$depth < 8} {
        foreach next [pass_through $inst $iterm] {
          lappend queue $next [expr {$depth + 1}]
        }
      }
    }
  }
  return $stops
}

set scan_inputs {}
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs $bterm
  }
  if {[string match scan_out* [$bterm getName]]} {
    incr scan_outputs
  }
}

set on_chain {}
set longest 0
set complete 0
foreach bterm [lsort -command {apply {{a b} {
    scan [$a getName] {scan_in[%d]} one
    scan [$b getName] {scan_in[%d]} two
    expr {$one - $two}
  }}} $scan_inputs] {
  set start [$bterm getName]
  set net [$bterm getNet]
  set length 0
  set blocks 0
  set result ""
  while {$result eq ""} {
    if {$net eq "NULL"} {
      set result "open after $length flops"
      break
    }
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set result "[llength $stops] next stops after $length flops"
      break
    }
    lassign [lindex $stops 0] kind object bit
    switch -- $kind {
      port {
        set result "ends on $object"
      }
      flop {
        if {[dict exists $on_chain $object]} {
          set result "loops at [$object getName]"
          break
        }
        dict set on_chain $object $start
        incr length
        set outputs [output_nets $object]
        set net [expr {[llength $outputs] ? [lindex $outputs 0] : "NULL"}]
      }
      block {
        incr blocks
        set out [$object findITerm "scan_out\[$bit\]"]
        set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      }
    }
  }
  set good [expr {[string match "ends on *" $result] && $length <= 1000}]
  if {$good} {
    incr complete
  }
  set longest [expr {max($longest, $length)}]
  set through [expr {$blocks ? ", through $blocks partition" : ""}]
  item scan/$start $good "$length flops$through, $result"
}

set chains [llength $scan_inputs]
item scan/count [expr {$chains > 0 && $chains == $scan_outputs && $complete == $chains}] \
  "$complete of $chains chains complete, $scan_outputs scan outputs, longest $longest flops (limit 1000)"

# Full scan: every flop is a scan flop on some chain
set off_chain {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![dict exists $on_chain $inst]} {
    lappend off_chain [$inst getName]
  }
}
item scan/coverage [expr {![llength $off_chain]}] \
  "[dict size $on_chain] flops on chains, [llength $off_chain] off [lrange $off_chain 0 2]"

# Scan enables trace back to the port through buffers
proc reaches_enable {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
  }
  return 0
}

set loose {}
array set enabled {}
dict for {flop start} $on_chain {
  set enable [$flop findITerm SE]
  set net [expr {$enable eq "NULL" ? "NULL" : [$enable getNet]}]
  if {$net eq "NULL"} {
    lappend loose [$flop getName]
    continue
  }
  if {![info exists enabled($net)]} {
    set enabled($net) [reaches_enable $net]
  }
  if {!$enabled($net)} {
    lappend loose [$flop getName]
  }
}
item scan/enable [expr {[dict size $on_chain] && ![llength $loose]}] \
  "[llength $loose] scan flops whose SE does not reach scan_en [lrange $loose 0 2]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]

set flow_level [expr {$flow_layer eq "" || [$tech findLayer $flow_layer] eq "NULL" ? 0 : [[$tech findLayer $flow_layer] getRoutingLevel]}]
item layers/flow_setting [expr {$flow_level > 0 && $flow_level <= $limit}] \
  "top signal layer '$flow_layer' (limit $top_layer)"

# Placement and routing estimates read the block's own layer range
set stored_level [$block getMaxRoutingLayer]
set stored_layer [expr {$stored_level > 0 ? [[$tech findRoutingLayer $stored_level] getName] : "none"}]
item layers/database [expr {$stored_level > 0 && $stored_level <= $limit}] \
  "block's top routing layer $stored_layer (limit $top_layer)"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high_pins "[$bterm getName]:[$layer getName]"
      }
    }
  }
}
item layers/pins [expr {![llength $high_pins]}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# Signal wires, once routed
set high_nets {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set opcode [$decoder next]
  while {$opcode != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
      }
      6 {
        set layer [[$decoder getVia] getTopLayer]
      }
      7 {
        set layer [[$decoder getTechVia] getTopLayer]
      }
      default {
        set layer NULL
      }
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
      lappend high_nets [$net getName]
      break
    }
    set opcode [$decoder next]
  }
}
item layers/wires [expr {![llength $high_nets]}] \
  "$routed routed signal nets, [llength $high_nets] above $top_layer [lrange $high_nets 0 4]"

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

if {$design eq "dmx_top"} {
  set partitions [lsort -command {apply {{a b} {
      expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
    }}} [lmap inst $macros {
      expr {[[$inst getMaster] getName] eq "dmx_slice" ? $inst : [continue]}
    }]]
  item channels/count [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set lower [[lindex $partitions [expr {$index - 1}]] getBBox]
    set upper [[lindex $partitions $index] getBBox]
    set gap [expr {([$upper yMin] - [$lower yMax]) / $micron}]
    item channels/$index [expr {$gap > 0 && $gap <= 12.0}] [format "%.2f um (limit 12)" $gap]
  }
}

finish

# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ==============================================================================

source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# scan_replace crashes on this platform, so every DFFHQN is replaced by the
# SDFH of the same drive and threshold in the database. The pins differ, so
# the instance is rebuilt under its own name.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  regexp {^DFFHQN(x[0-9])_(.*)$} [[$inst getMaster] getName] -> drive suffix
  set twin [$db findMaster SDFH${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  # A flop that the floorplan fixed keeps its site
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$status in {FIRM LOCKED}} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $term] connect $net
    }
  }
}
puts "Swapped [llength $plain_flops] flops for SDFH"

# Any other register would break a chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    error "register [$inst getName] ([$master getName]) has no scan twin"
  }
}

global_connect

# ------------------------------------------------------------------------------
# Placement for stitching
# ------------------------------------------------------------------------------
# A wirelength-driven placement is enough to order the chains. The timed
# placement of the next stage starts again from the stitched netlist.
global_placement -density 0.60

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# The level's own chains are the scan_in ports that reach no partition. At the
# top, the partitions' chains pass straight from their ports to the blocks.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set to_block 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set to_block 1
      }
    }
  }
  if {!$to_block} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
set chains [llength $chain_ports]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set longest [expr {($flop_count + $chains - 1) / $chains}]
if {$longest > 1000} {
  error "$flop_count flops need chains of $longest on $chains ports, above 1,000"
}

# The flops are cut into horizontal bands, one a chain. Each chain runs east
# through the upper half of its band and back west through the lower half,
# so that it starts and ends at the west edge beside the scan ports.
set flops [lsort -integer -index 2 $flops]
set scan_en_net [[$block findBTerm scan_en] getNet]
set report [open $results/4_scan_chains.txt w]
puts $report "# chain port, position from scan_in, flop, state relative to the bit shifted in"

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$flop_count / $chains + ($chain < $flop_count % $chains ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $band $half end]]
  set order [concat $upper $lower]

  set port  [lindex $chain_ports $chain]
  set in_bterm  [$block findBTerm "scan_in\[$port\]"]
  set out_bterm [$block findBTerm "scan_out\[$port\]"]
  set previous [$in_bterm getNet]

  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en_net
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$port $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
    incr position
  }

  # SDFH has only QN, so every flop inverts the chain. An odd chain ends on
  # an inverter and an even one on a buffer, so each chain shifts true from
  # scan_in to scan_out.
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set driver_master [expr {$length % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set driver [odb::dbInst_create $block [$db findMaster $driver_master] "scan_out_driver_$port"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  puts "Chain $port: $length flops, ends on $driver_master"
}
close $report

# Tie cells that drove the unstitched outputs now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {!$loads} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}

# Nets left without any pin
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

global_connect

write_db $results/4_scan.odb

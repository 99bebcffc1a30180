# ==============================================================================
# scan_order.tcl
# Scan chains reordered by clock leaf after the tree
# ==============================================================================

# Chains as stitched, from the stitching report: {port {flop ...}} in shift
# order
proc read_chains {block file} {
  set chains [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match #* $line] || [llength $fields] < 3} {
      continue
    }
    lassign $fields port position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan chain $port: flop $name is not in the database"
    }
    dict lappend chains $port $inst
  }
  close $in
  return $chains
}

# The input pin where the path to scan_out leaves the last flop's net: the
# walk back from the port passes buffers and inverters that serve the chain
# alone, and stops at the last flop or at a net that also feeds logic.
proc chain_tail_input {block port} {
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set input ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    if {[llength [$net getITerms]] > 2} {
      break
    }
  }
  if {$input eq ""} {
    error "scan chain $port: no buffer or inverter in front of scan_out"
  }
  return $input
}

# Buffers left without loads once the chain no longer passes them
proc remove_unloaded_buffers {block nets} {
  foreach net $nets {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input_net
    }
  }
}

proc inst_point {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Greedy nearest-neighbour order of {item x y} entries from a start point
proc nearest_order {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 0]
    lassign [lrange $entry 1 2] x y
  }
  return $order
}

# Each chain keeps its flops, and consecutive flops share a clock leaf where
# they can, so that shift paths see little skew. The leaves are visited in
# nearest-neighbour order from the chain's first flop, and the flops of a
# leaf likewise. Chain lengths, and so the parity of the inversions, stay.
proc order_chains_by_leaf {block chains_file report_file} {
  set chains [read_chains $block $chains_file]
  set report [open $report_file w]
  puts $report "# chain port, position from scan_in, flop, state relative to the bit shifted in"

  foreach port [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $port]
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    if {[catch {chain_tail_input $block $port} tail_input]} {
      puts "Chain $port: order kept, $tail_input"
      set position 0
      foreach inst $flops {
        puts $report "$port $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
        incr position
      }
      continue
    }

    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf members} $leaves {
      set sx 0
      set sy 0
      foreach inst $members {
        lassign [inst_point $inst] x y
        incr sx $x
        incr sy $y
      }
      lappend groups [list $members [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
    lassign [inst_point [lindex $flops 0]] x y
    set order {}
    foreach members [nearest_order $groups $x $y] {
      set entries [lmap inst $members {list $inst {*}[inst_point $inst]}]
      set order [concat $order [nearest_order $entries $x $y]]
      lassign [inst_point [lindex $order end]] x y
    }

    # Rewire, and drop the repair buffers that only the old order used
    set old_nets {}
    set previous $head_net
    set position 0
    foreach inst $order {
      set input [$inst findITerm SI]
      set old [$input getNet]
      $input disconnect
      if {$old ne "NULL" && $old ne $previous} {
        lappend old_nets $old
      }
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $report "$port $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
      incr position
    }
    set old [$tail_input getNet]
    $tail_input disconnect
    $tail_input connect $previous
    lappend old_nets $old
    remove_unloaded_buffers $block $old_nets
    puts "Chain $port: [llength $order] flops on [dict size $leaves] clock leaves"
  }
  close $report
}

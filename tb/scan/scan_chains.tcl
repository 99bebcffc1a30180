# ==============================================================================
# scan_chains.tcl
# Chain tables for the scan shift testbench
# ==============================================================================

set slices        4
set longest_limit 1000

lassign $argv top_file slice_file output_file edit_file

# ------------------------------------------------------------------------------
# Chain lists
# ------------------------------------------------------------------------------
# Each chain becomes a list of {name inverted}, indexed by position.
proc read_chains {file} {
  set channel [open $file r]
  set chains [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+) (true|inverted)$} $line -> port position name polarity]} {
      error "$file: line not understood: $line"
    }
    dict set chains $port $position [list [string map {\\[ [ \\] ]} $name] \
                                           [expr {$polarity eq "inverted"}]]
  }
  close $channel

  set result [dict create]
  foreach port [lsort -integer [dict keys $chains]] {
    set positions [dict get $chains $port]
    set flops {}
    for {set position 0} {$position < [dict size $positions]} {incr position} {
      if {![dict exists $positions $position]} {
        error "$file: chain $port has no flop at position $position"
      }
      lappend flops [dict get $positions $position]
    }
    dict set result $port $flops
  }
  return $result
}

set levels [dict create dmx_top [read_chains $top_file] dmx_slice [read_chains $slice_file]]

# ------------------------------------------------------------------------------
# Edits for the bad-input runs
# ------------------------------------------------------------------------------
# The edits are given in the following form.
#   LEVEL flip CHAIN POSITION         inverts one flop's polarity
#   LEVEL move CHAIN POSITION OFFSET  moves one flop OFFSET places along
#   LEVEL drop CHAIN POSITION         leaves one flop out
#   LEVEL join CHAIN OTHER            appends chain OTHER to CHAIN
if {$edit_file ne ""} {
  set channel [open $edit_file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields level action port position offset
    set flops [dict get $levels $level $port]
    switch -- $action {
      flip {
        lset flops $position 1 [expr {![lindex $flops $position 1]}]
      }
      drop {
        set flops [lreplace $flops $position $position]
      }
      join {
        set flops [concat $flops [dict get $levels $level $position]]
        dict unset levels $level $position
      }
      move {
        set flop  [lindex $flops $position]
        set flops [lreplace $flops $position $position]
        set flops [linsert $flops [expr {$position + $offset}] $flop]
      }
      default {
        error "$edit_file: unknown edit $action"
      }
    }
    dict set levels $level $port $flops
    puts "Edit: $line"
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Scan bits of the top
# ------------------------------------------------------------------------------
# The top's own chains keep their port numbers. Chain P of slice N leaves the
# top on scan bit TOP_OWN + SLICE_CHAINS * N + P. Each entry holds the scan
# bit, the instance path of the flop's level, the level and its chain port.
set top_chains   [dict get $levels dmx_top]
set slice_chains [dict get $levels dmx_slice]
set top_own      [expr {[tcl::mathfunc::max {*}[dict keys $top_chains]] + 1}]
set per_slice    [expr {[tcl::mathfunc::max {*}[dict keys $slice_chains]] + 1}]

set bits {}
foreach port [dict keys $top_chains] {
  lappend bits [list $port dut dmx_top $port]
}
for {set slice 0} {$slice < $slices} {incr slice} {
  foreach port [dict keys $slice_chains] {
    lappend bits [list [expr {$top_own + $per_slice * $slice + $port}] dut.u_slice$slice dmx_slice $port]
  }
}
set bits [lsort -integer -index 0 $bits]

set failures 0
set expected 0
foreach entry $bits {
  if {[lindex $entry 0] != $expected} {
    puts "FAIL: scan bit $expected has no chain"
    incr failures
  }
  set expected [expr {[lindex $entry 0] + 1}]
}

# ------------------------------------------------------------------------------
# Include file
# ------------------------------------------------------------------------------
set longest 0
set flop_count 0
set lengths {}
set labels {}
set checks {}
foreach entry $bits {
  lassign $entry bit path level port
  set flops [dict get $levels $level $port]
  set length [llength $flops]
  if {$length > $longest_limit} {
    puts "FAIL: chain on scan bit $bit ($level chain $port) has $length flops, above the limit of $longest_limit"
    incr failures
  }
  set longest [expr {max($longest, $length)}]
  incr flop_count $length
  lappend lengths "      $bit: chain_length = $length;"
  set owner [expr {$path eq "dut" ? "dmx_top" : [string range $path 4 end]}]
  lappend labels  "      $bit: chain_label = \"$owner chain $port\";"
  set position 0
  foreach flop $flops {
    lassign $flop name inverted
    lappend checks "    check_flop($bit, $position, 1'b$inverted, $path.\\$name .QN, \"$path/$name\");"
    incr position
  }
}

set channel [open $output_file w]
puts $channel "localparam int CHAINS  = [llength $bits];"
puts $channel "localparam int LONGEST = $longest;"
puts $channel "localparam int FLOPS   = $flop_count;"
puts $channel ""
puts $channel "function automatic int chain_length(input int chain);"
puts $channel "  begin"
puts $channel "    case (chain)"
puts $channel [join $lengths \n]
puts $channel "      default: chain_length = 0;"
puts $channel "    endcase"
puts $channel "  end"
puts $channel "endfunction"
puts $channel ""
puts $channel "function automatic string chain_label(input int chain);"
puts $channel "  begin"
puts $channel "    case (chain)"
puts $channel [join $labels \n]
puts $channel "      default: chain_label = \"none\";"
puts $channel "    endcase"
puts $channel "  end"
puts $channel "endfunction"
puts $channel ""
puts $channel "task automatic check_flops;"
puts $channel "  begin"
puts $channel [join $checks \n]
puts $channel "  end"
puts $channel "endtask"
close $channel

puts "[llength $bits] chains, $flop_count flops, longest $longest"
exit [expr {$failures > 0}]

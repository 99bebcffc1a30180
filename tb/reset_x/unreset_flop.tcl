# ==============================================================================
# unreset_flop.tcl
# Netlist copy with one flop's reset removed
# ==============================================================================

lassign $argv case_file level netlist_in netlist_out

set flops {}
set channel [open $case_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] case_level instance
  if {$case_level eq $level} {
    lappend flops $instance
  }
}
close $channel

set channel [open $netlist_in r]
set text [read $channel]
close $channel

# Each named flop's D takes its own QN, so it never loads its reset value and
# keeps its unknown start
foreach instance $flops {
  # An escaped name ends at a space, and the pins follow after one more
  set start [string first "\\$instance " $text]
  if {$start < 0 || ![regexp {^\S+\s+\(} [string range $text $start [expr {$start + 400}]]]} {
    puts stderr "Flop $instance not found in $netlist_in"
    exit 1
  }
  set end [string first ");" $text $start]
  set cell [string range $text $start $end]
  if {![regexp {\.QN\(([^()]+)\)} $cell -> qn_net] || ![regexp {\.D\([^()]+\)} $cell]} {
    puts stderr "Flop $instance has no D or QN connection"
    exit 1
  }
  regsub {\.D\([^()]+\)} $cell ".D($qn_net)" cell
  set text [string replace $text $start $end $cell]
  puts "$level: $instance D now on its own QN ([string trim $qn_net])"
}

set channel [open $netlist_out w]
puts -nonewline $channel $text
close $channel

# ==============================================================================
# density.tcl
# Probe: standard-cell area, cell count, signal pins, hold-chain buffers and
# tie cells in 10 um bins. DB names the database and OUT the CSV written.
# ==============================================================================
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
array set area {}
array set pins {}
array set hold {}
array set tie {}
array set cnt {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set b [$inst getBBox]
  set cx [expr {([$b xMin]+[$b xMax])/2/$bin}]
  set cy [expr {([$b yMin]+[$b yMax])/2/$bin}]
  set k $cx,$cy
  set a [expr {double([$m getWidth])*[$m getHeight]/$dbu/$dbu}]
  if {![info exists area($k)]} {set area($k) 0.0; set pins($k) 0; set hold($k) 0; set tie($k) 0; set cnt($k) 0}
  set area($k) [expr {$area($k)+$a}]
  incr cnt($k)
  set n 0
  foreach it [$inst getITerms] { set st [[$it getMTerm] getSigType]; if {$st ne "POWER" && $st ne "GROUND"} {incr n} }
  incr pins($k) $n
  set name [$inst getName]
  if {[string match hold_chain* $name]} {incr hold($k)}
  if {[string match TIE* [$m getName]]} {incr tie($k)}
}
set out [open $::env(OUT) w]
puts $out "bx,by,area,cells,pins,hold,tie"
foreach k [array names area] {
  lassign [split $k ,] x y
  puts $out "$x,$y,[format %.2f $area($k)],$cnt($k),$pins($k),$hold($k),$tie($k)"
}
close $out

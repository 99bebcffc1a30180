# ==============================================================================
# unloaded.tcl
# Probe: standard cells whose connected outputs have no load, counted by
# master, by whether they touch a clock net, and by 10 um bin. DB names the
# database.
# ==============================================================================
read_db $::env(DB)
set block [ord::get_db_block]
set counts [dict create]
set bins [dict create]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [$m getType] ne "CORE"} continue
  set outs 0; set loaded 0; set clk 0
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {set clk 1}
    if {[$it getIoType] ne "OUTPUT"} continue
    incr outs
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set loaded 1 }
  }
  if {$outs == 0 || $loaded} continue
  dict incr counts "[$m getName] clock=$clk"
  lassign [$inst getLocation] x y
  dict incr bins "[expr {int($x/10000)*10}],[expr {int($y/10000)*10}]"
}
foreach k [lsort [dict keys $counts]] { puts "$k: [dict get $counts $k]" }
set l {}
dict for {k v} $bins { lappend l [list $v $k] }
puts "bins (count, x,y um): [lrange [lsort -integer -index 0 -decreasing $l] 0 9]"

# ==============================================================================
# guides.tcl
# Probe: the global-route guides of every signal net, one line a net (name,
# pin count, layer:box of each guide), for guide_layers.py. DB names the
# database and OUT the file written.
# ==============================================================================
read_db $::env(DB)
set block [ord::get_db_block]
set f [open $::env(OUT) w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set g {}
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    lappend g "[[$guide getLayer] getName]:[$b xMin],[$b yMin],[$b xMax],[$b yMax]"
  }
  puts $f "[$net getName] [llength [$net getITerms]] [lsort $g]"
}
close $f

# ==============================================================================
# abstract_lef.tcl
# Partition LEF for the top from the placed database
# ==============================================================================

source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# The placed partition has no signal wires yet, so each of its routing layers
# is blocked over the whole outline. The top then crosses it only on M7.
# These blockages live in this session alone.
foreach name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $results/$design.lef

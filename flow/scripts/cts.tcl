# ==============================================================================
# cts.tcl
# Clock tree and macro clock drivers
# ==============================================================================

set started [clock seconds]
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Sinks held off the tree
# ------------------------------------------------------------------------------
# The tree builder puts macro clock pins on a tree of their own, which clocks
# the register files about 150 ps before the flops beside them. Their clock
# pins are taken off the clock net here and get drivers of their own once the
# register tree is built. The partitions' clock pins at the top are held off
# the same way.
set held [hold_macro_clock_pins $block]
puts "Held [llength $held] macro clock pins off the tree"

split_clock_gates $block 32

# Synthesis leaves RVT gates of the smallest drive. The LVT gate of four
# times the drive clocks its 32 registers with one buffer level less and
# gives its enable about half the setup time.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# The tree builder sizes its wires from these estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------
# LVT buffers of three sizes, with the wire estimated on M5. The root gets the
# strongest buffer, since it drives the trunk across the whole level. The
# clock gates are clocked early by the delay of the gate and of the tree
# below it, which their enables must meet. The builder treats the gates as
# macros, and with its default clusters of four the 581 gates of the top
# took two levels more than with clusters of 20, 90 ps in all. Double
# spacing on every upper level (1,173 nets at the top) kept global routing
# in its overflow loop, so only the root net gets it.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -macro_clustering_size 20 \
  -macro_clustering_max_diameter 40 \
  -apply_ndr root_only \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

set_propagated_clock [all_clocks]
balance_clock_gates $block 25.0 3

# ------------------------------------------------------------------------------
# Macro clock drivers
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set partition_latency 0.0
if {[info exists ::env(PARTITION_LATENCY)]} {
  set partition_latency $::env(PARTITION_LATENCY)
}
drive_macro_clock_pins $block $held $partition_latency

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

detailed_placement
estimate_parasitics -placement

report_clock_sinks $block $reports/6_cts_latency.txt
report_stage_timing $reports/6_cts_tree.rpt
report_stage_summary $reports/6_cts_tree_summary.txt [expr {[clock seconds] - $started}]

write_db $results/6_cts_tree.odb

# ==============================================================================
# cts.tcl
# Clock tree and macro clock drivers
# ==============================================================================

set started [clock seconds]
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/report_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl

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

# At the top, a gate whose registers lie far apart is split as well: the
# tree builder otherwise cloned it and clocked the far group over a long
# wire (write-bus lane 3, 524 ps against a mean of 456 ps).
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  split_clock_gates $block 32 60.0
} else {
  split_clock_gates $block 32
}

# Synthesis leaves RVT gates of the smallest drive. The LVT gate of four
# times the drive clocks its 32 registers with one buffer level less and
# gives its enable about half the setup time.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  }
}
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
set cts_options {
  -root_buf BUFx24_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_enable
  -macro_clustering_size 20
  -macro_clustering_max_diameter 40
  -apply_ndr root_only
  -sink_clustering_size 20
  -sink_clustering_max_diameter 40
  -repair_clock_nets
}

# At the top the trunk is placed by script and the builder makes only the
# subtrees below its taps and below each clock gate (Specification, clock
# distribution). The trunk nets get double width and spacing.
set taps {}
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dmx_slice"} {
      lappend slices $inst
    }
  }
  set taps [build_clock_trunk $block $slices]
  detailed_placement

  create_ndr -name clock_trunk -spacing {M5:M7 *2} -width {M5:M7 *2}
  foreach net [$block getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }

  # The taps east of the column hold at most 40 sinks each and drive them
  # directly. The builder stopped in its H-tree on the 18 clock gates of
  # one such tap, which stand in one row of the south corridor.
  set tree_nets {}
  foreach tap $taps {
    if {[string match clock_tap_band?_net [$tap getName]]} {
      lappend tree_nets [$tap getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
      }
    }
  }
  clock_tree_synthesis {*}$cts_options -clk_nets [join $tree_nets " "]
} else {
  clock_tree_synthesis {*}$cts_options
}

set_propagated_clock [all_clocks]
if {[llength $taps]} {
  equalize_taps $block $taps 3
  balance_free_leaves $block 20.0 2
  balance_clock_gates $block 15.0 4
  delay_early_gates $block 20.0
  balance_free_leaves $block 20.0 1
  detailed_placement
} else {
  balance_clock_gates $block 25.0 3
}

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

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
# The builder balances the register tree against its estimate of the gated
# branches with delay buffers at the register tree's root, in steps of about
# 30 ps. In slice_route_11 (the held-read repair, its final
# placement) it put two there, and the flops came out at a mean of 337.5 ps
# at this stage, against 321.6 ps with one in slice_route_10, whose views
# (256.0 ps) are within 3 ps of those that the top's tree was balanced for
# (253.5 ps, slice_route_9). The partition's latest flop sets the skew of
# both levels. CTS_LATENCY_TARGET (ps at this stage) removes the delay
# buffers of that chain, from the root's end, while the mean flop latency
# stands more than half a buffer's delay above the target; the chain's
# first buffer, which drives the wire from the clock port, stays. The clock
# gates are balanced again below (CTS_GATE_TOLERANCE).
proc register_root_delay_chain {block} {
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_regs_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    break
  }
  return $chain
}
if {[info exists ::env(CTS_LATENCY_TARGET)]} {
  set latency_target $::env(CTS_LATENCY_TARGET)
  set chain [register_root_delay_chain $block]
  while {[llength $chain] > 1} {
    estimate_parasitics -placement
    set buffer [lindex $chain 0]
    set name   [$buffer getName]
    set delay  [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set mean   [mean_arrival [flop_clock_pins]]
    if {$mean - $latency_target <= 0.5 * $delay} {
      break
    }
    puts [format "Latency target %.1f ps: mean %.1f ps, delay buffer %s (%.1f ps) removed" $latency_target $mean $name $delay]
    $buffer setDoNotTouch 0
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
      error "delay buffer $name was not removed"
    }
    set chain [lrange $chain 1 end]
  }
  estimate_parasitics -placement
  puts [format "Latency target %.1f ps: mean flop latency %.1f ps, %d delay buffers left at the register root" \
    $latency_target [mean_arrival [flop_clock_pins]] [llength $chain]]
}
if {[llength $taps]} {
  equalize_taps $block $taps 3
  balance_free_leaves $block 20.0 2
  balance_clock_gates $block 15.0 4
  delay_early_gates $block 20.0
  balance_free_leaves $block 20.0 1
  detailed_placement
} else {
  set gate_tolerance 25.0
  if {[info exists ::env(CTS_GATE_TOLERANCE)]} {
    set gate_tolerance $::env(CTS_GATE_TOLERANCE)
  }
  balance_clock_gates $block $gate_tolerance 3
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

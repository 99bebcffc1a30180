# ==============================================================================
# floorplan_slice.tcl
# Partition outline, queue SRAMs, pins and taps
# ==============================================================================

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Core size from the synthesized cells
# ------------------------------------------------------------------------------
lassign [cell_areas $block] cell_area macro_area scan_area

# The partition must reach 54% on the routed database. Cells grow from the
# scan netlist to routing by taps, the clock tree, hold buffers and repair,
# 12.4% in slice_route_2. The core height stays at 71.28 um (264 rows), since
# the top's floorplan stacks the four partitions and their channels on it, and
# the width follows from the area.
set routed_utilization 0.54
set routed_growth      1.124
set core_height        71.28

set core_area   [expr {(($cell_area + $scan_area) * $routed_growth + $macro_area) / $routed_utilization}]
set core_width  [snap_up [expr {$core_area / $core_height}] 0.432]

set margin      1.08

# The outline goal of the partition's sign-off limits (die_area_um2) caps the
# width: slice_route_5 grew to 147.744 um (10,850 um2) from a larger
# synthesized area, where 146.880 um (10,787 um2) routed clean in
# slice_route_3 at 54.2%. The cap costs under half a point of utilization.
set die_area_goal 10800.0
set max_core_width [expr {floor(($die_area_goal / ($core_height + 2 * $margin) - 2 * $margin) / 0.432) * 0.432}]
if {$core_width > $max_core_width} {
  puts "floorplan: core width [format %.3f $core_width] um capped at [format %.3f $max_core_width] um by the die-area goal"
  set core_width $max_core_width
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

# Signal and clock routing layers of this level, stored in the block so that
# routability-driven placement and the estimates use them
set_routing_layers -signal M2-M6 -clock M2-M6

# ------------------------------------------------------------------------------
# Queue SRAMs
# ------------------------------------------------------------------------------
# Every SRAM pin is on one edge, west in R0, so each macro is oriented with
# its pins facing the logic. The request queue sits in the north half in front
# of the mc_req pins, the RwD queue in the south half in front of mc_rwd.
# Rows beside a macro shorter than 14 um get no tap, so the strip east of
# the queues and the channel between the two banks of a queue are 14 um of
# rows plus the halos.
set halo          2.0
set tapped_row    14.0
set east_strip    [expr {$tapped_row + $halo}]
set channel       [expr {$tapped_row + 2 * $halo}]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

set request_queue [macros_matching $block fakeregfile_64x64 {*req*}]
set rwd_queue     [macros_matching $block fakeregfile_64x64 {*rwd*}]
set birsp_queue   [macros_matching $block fakeregfile_32x46 {*}]

set bank_width   [macro_width [lindex $request_queue 0]]
set east_bank_x  [expr {$core_x1 - $east_strip - $bank_width}]
set west_bank_x  [expr {$east_bank_x - $channel - $bank_width}]

# The request queue's head, spare and output registers are placed in the
# channel between its banks, on the way to the mc_req pins, so its west bank
# is mirrored to face them. The RwD queue's registers stay west of its banks.
set column 0
foreach inst $request_queue {
  set x [expr {$column == 0 ? $west_bank_x : $east_bank_x}]
  place_flush $inst $x north $core_y0 $core_y1 [expr {$column == 0 ? "MY" : "R0"}]
  incr column
}

set column 0
foreach inst $rwd_queue {
  set x [expr {$column == 0 ? $west_bank_x : $east_bank_x}]
  place_flush $inst $x south $core_y0 $core_y1
  incr column
}

set birsp_x [expr {$west_bank_x - $channel - [macro_width [lindex $birsp_queue 0]]}]
foreach inst $birsp_queue {
  place_flush $inst $birsp_x north $core_y0 $core_y1
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Everything from the top enters on the west edge, headers north of the clock
# and the CE, scan and register traffic south of it. The memory-controller
# ports leave on the east edge in front of their queues.
set middle [expr {$die_height / 2}]
set gap    1.0

place_edge_pins clk west [expr {$middle - 0.2}] [expr {$middle + 0.2}] M4

place_edge_pins [ports_matching {hdr_req_* hdr_rwd_* wbus_req wbus_pool*}] west \
  [expr {$middle + $gap}] [expr {$die_height - $gap}] M4

place_edge_pins [ports_matching {rst_n scan_* snoop_* wdone_* birsp_* reg_*}] west \
  $gap [expr {$middle - $gap}] M4

place_edge_pins [ports_matching {mc_req_*}] east \
  [expr {$middle + $gap}] [expr {$die_height - $gap}] M4

place_edge_pins [ports_matching {mc_rwd_* wbus_taken}] east \
  $gap [expr {$middle - $gap}] M4

# ------------------------------------------------------------------------------
# Taps and keep-outs
# ------------------------------------------------------------------------------
# The halo removes rows around every macro, which keeps cells off the SRAM
# pins and leaves room for their hold buffers.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------
# Synthesis maps the constants of each module to one tie cell and buffers
# every constant output port from it. The conflict table's padded outputs
# (bits 24 to 63 of its entry, held and request-block vectors) put 123
# buffers on one tie-low net, and 75 of their inputs broke the slew limit at
# SS in slice_signoff_9. Each load gets a tie cell of its own beside it, as
# the platform's floorplan step does.
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$tie_cell] 0]
  if {$lib_cell eq ""} {
    error "no Liberty cell $tie_cell"
  }
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0.5 $library/$tie_cell/$tie_port
}
# The repair puts each new tie beside its load, which for a register file's
# constant input lies inside the macro, off the rows, so the ties are left
# to the global placer like every other cell.
set ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
    incr ties
  }
}
puts "floorplan: $ties tie cells"

report_outline $block $reports/2_floorplan.txt

write_db $results/2_floorplan.odb

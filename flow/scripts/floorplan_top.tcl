# ==============================================================================
# floorplan_top.tcl
# Top outline, partitions, pool banks, pins and taps
# ==============================================================================

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The four partitions stand in one column along the east side, slice 0 at the
# north, with channels of at most 12 um between them. The top logic and the
# pool fill a column west of them, sized for 60% at the routed end, and the
# die is 1.5 times as tall as it is wide.
set slices [macros_matching $block dmx_slice {u_slice*}]
set banks  [macros_matching $block fakeregfile_128x64 {*u_pool*}]
set slice_width  [macro_width [lindex $slices 0]]
set slice_height [macro_height [lindex $slices 0]]
set bank_width   [macro_width [lindex $banks 0]]
set bank_height  [macro_height [lindex $banks 0]]

lassign [cell_areas $block] cell_area macro_area scan_area
set pool_area [expr {[llength $banks] * $bank_width * $bank_height}]

set routed_utilization 0.50
set routed_growth      1.15
set aspect             1.5
set east_strip         6.0
set margin             1.08
set west_area [expr {(($cell_area + $scan_area) * $routed_growth + $pool_area) / $routed_utilization}]

# Partition origins sit on a 0.192 um grid, which keeps the M4, M5, M6 and M7
# tracks of both levels in line.
set grid        0.192
set channel     12.0
set halo        2.0
set slice_pitch [snap_down [expr {$slice_height + $channel}] $grid]
set stack       [expr {3 * $slice_pitch + $slice_height}]

# The west column's width w solves w * aspect * (w + partition and strip) = area
set east_width [expr {$slice_width + $east_strip + 2 * $margin}]
set column [expr {(-$aspect * $east_width + sqrt(pow($aspect * $east_width, 2) + 4 * $aspect * $west_area)) / (2 * $aspect)}]
set die_width   [snap_up [expr {$column + $east_width}] 0.432]
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [snap_up [expr {max($aspect * $die_width - 2 * $margin, $stack)}] 2.16]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

# Signal and clock routing layers of this level, stored in the block so that
# routability-driven placement and the estimates use them
set_routing_layers -signal M2-M7 -clock M2-M7

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# The column is centred on the die, so the CE pins at the channel between
# slices 1 and 2 stand at the middle of the east edge.
set slice_x   [snap_down [expr {$core_x1 - $east_strip - $slice_width}] $grid]
set slice_top [snap_down [expr {($core_y0 + $core_y1 + $stack) / 2 - $slice_height}] $grid]
set index 0
foreach inst $slices {
  set y [expr {$slice_top - $index * $slice_pitch}]
  place_macro -macro_name [$inst getName] -location [list $slice_x $y] -orientation R0
  $inst setPlacementStatus FIRM
  incr index
}

# ------------------------------------------------------------------------------
# Write-data pool
# ------------------------------------------------------------------------------
# Two stacks of four banks stand against the west edge, north and south of
# the link pins. They are mirrored so that their pins face east, toward the
# decoder and the write-bus stage.
set index 0
foreach inst [lrange $banks 0 3] {
  set y [snap_down [expr {$core_y1 - ($index + 1) * $bank_height}] 0.048]
  place_macro_at $inst $core_x0 $y MY
  incr index
}

set index 0
foreach inst [lrange $banks 4 7] {
  set y [snap_up [expr {$core_y0 + $index * $bank_height}] 0.048]
  place_macro_at $inst $core_x0 $y MY
  incr index
}

set stack_bottom [expr {$core_y1 - 4 * $bank_height}]
set stack_top    [expr {$core_y0 + 4 * $bank_height}]

# ------------------------------------------------------------------------------
# West pins
# ------------------------------------------------------------------------------
# The link, clock, reset and scan pins share the gap between the two stacks,
# alternating between M4 and M6, with the clock and reset in its middle.
set gap 1.0
set link_pins [ports_matching {link_slot_valid* link_slot_data* link_credit_* scan_en scan_in* scan_out*}]
set half [expr {[llength $link_pins] / 2}]
set west_pins [concat [lrange $link_pins 0 [expr {$half - 1}]] {clk rst_n} [lrange $link_pins $half end]]
place_edge_pins $west_pins west [expr {$stack_top + $gap}] [expr {$stack_bottom - $gap}] {M4 M6}

# ------------------------------------------------------------------------------
# East pins
# ------------------------------------------------------------------------------
# Each memory controller's ports stand in front of their slice on M4, in the
# order of the slice's own east pins. The CE port takes M6 at the mouth of
# the channel between slices 1 and 2, and the write data take M6 along the
# rest of the edge, in front of the slices.
set index 0
foreach inst $slices {
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top    [expr {[$box yMax] / double($dbu)}]
  set middle [expr {($bottom + $top) / 2}]
  place_edge_pins [ports_matching [list mc${index}_req_*]] east \
    [expr {$middle + $gap}] [expr {$top - $gap}] M4
  place_edge_pins [ports_matching [list mc${index}_rwd_*]] east \
    [expr {$bottom + $gap}] [expr {$middle - $gap}] M4
  incr index
}

set ce_pins   [ports_matching {ce_*}]
set ce_middle [expr {$slice_top - $slice_pitch - ($slice_pitch - $slice_height) / 2}]
set ce_half   [expr {[llength $ce_pins] * 0.128 / 2}]
place_edge_pins $ce_pins east [expr {$ce_middle - $ce_half}] [expr {$ce_middle + $ce_half}] M6

# The channels between the partitions are only 12 um high, and with the
# write data crossing them as well global routing overflowed there (16,000
# markers, top_grt probe). The write data therefore take the corridors
# north of slice 0 and south of slice 3, with their pins at the east end of
# each corridor. Each corridor carries the bits of the pool stack on its own
# side (banks 0 to 3 hold bits 0 to 255 and stand in the north), since bits
# sent to the far corridor crossed the partitions on M7 and overflowed
# there (top_grt_5).
# The slice code of a line travels in the top lane (lane 7, with bits 462 to
# 511), so its pins go south with that lane's bits (top_place_7: -59.3 ps
# from the lane in the south corridor to pins in the north).
set north_bits {}
set south_bits [ports_matching {mc_wdata_slice*}]
set data_bits  [lsearch -all -inline -not [ports_matching {mc_wdata*}] mc_wdata_slice*]
set line_half  [expr {[llength $data_bits] / 2}]
foreach name $data_bits {
  regexp {\[(\d+)\]$} $name -> bit
  if {$bit < $line_half} {
    lappend north_bits $name
  } else {
    lappend south_bits $name
  }
}
set stack_north [expr {$slice_top + $slice_height}]
set stack_south [expr {$slice_top - 3 * $slice_pitch}]
place_edge_pins $north_bits east \
  [expr {$stack_north + $gap}] [expr {$die_height - $gap}] {M4 M6}
place_edge_pins $south_bits east \
  $gap [expr {$stack_south - $gap}] {M4 M6}

# ------------------------------------------------------------------------------
# Taps and keep-outs
# ------------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Anchors for the handshake registers
# ------------------------------------------------------------------------------
# The memory controllers' write readies enter in front of each partition and
# must reach, in the same cycle, the write bus's valid registers, its release
# strobes and the select copy of each of its eight lanes, whose lanes end at
# the pins at the east end of both corridors. Placement left these registers
# in the south-west, next to the write-bus queue, which cost up to -114.2 ps
# (top_place_7). The valid registers, strobes and select stand in the east
# strip at the middle of the edge, and the lane selects at the east end of
# their corridor, so no ready crosses more than half the edge and then one
# corridor's height. The queue's one-hot read slot, which selects the data
# of all eight lanes, stands there as well: from the south corridor its
# wires to the north corridor's lanes read -394.1 ps on global routes
# (top_grt_9). Each is fixed on a site, spaced for the scan flop that
# replaces it.
set flop SDFHx1_ASAP7_75t_L
set slice_east  [expr {$slice_x + $slice_width}]
set fence_x0    [expr {$slice_east + $halo + 0.2}]
set fence_x1    [expr {$core_x1 - 1.0}]
anchor_instances $block wbus_handshake \
  [list $fence_x0 [expr {$ce_middle - 8.0}] $fence_x1 [expr {$ce_middle + 8.0}]] \
  {u_wbus/select* u_wbus/mc_rwd_valid* u_wbus/write_left* u_wbus/read_slot*} $flop
set lane_x0 [expr {$slice_east - 20.0}]
anchor_instances $block wbus_lanes_north \
  [list $lane_x0 [expr {$stack_north + $halo + 0.5}] $fence_x1 [expr {$stack_north + $halo + 6.5}]] \
  {u_wbus/g_lane*0*.lane_select* u_wbus/g_lane*1*.lane_select* u_wbus/g_lane*2*.lane_select* u_wbus/g_lane*3*.lane_select*} $flop
anchor_instances $block wbus_lanes_south \
  [list $lane_x0 [expr {$stack_south - $halo - 6.5}] $fence_x1 [expr {$stack_south - $halo - 0.5}]] \
  {u_wbus/g_lane*4*.lane_select* u_wbus/g_lane*5*.lane_select* u_wbus/g_lane*6*.lane_select* u_wbus/g_lane*7*.lane_select*} $flop

# The BIConflict output pair and its select drive the CE pins at the mouth
# of the channel between slices 1 and 2 after their output mux; from the
# west column the mux's wires cost up to -67.9 ps (top_place_7). They stand
# at the east end of that channel, and take a full cycle to get there.
set channel_y0 [expr {$slice_top - 2 * $slice_pitch + $slice_height + $halo + 0.2}]
set channel_y1 [expr {$slice_top - $slice_pitch - $halo - 0.2}]
anchor_instances $block ce_output \
  [list [expr {$slice_east - 45.0}] $channel_y0 $slice_east $channel_y1] \
  {u_conflict_ingress/u_first/q* u_conflict_ingress/u_second/q* u_conflict_ingress/out_select* u_conflict_ingress/ce_conflict_valid*} $flop

report_outline $block $reports/2_floorplan.txt

write_db $results/2_floorplan.odb

# ==============================================================================
# open.tcl
# Libraries, stage database and constraints
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set corner   $::env(TIMING_CORNER)

set_thread_count $::env(THREADS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# One corner a session, except in the stages that repair hold, which load SS
# and FF together (TIMING_CORNERS). A view of the partition is written in a
# session of one corner only.
source $platform/liberty_suppressions.tcl

set corners $corner
if {[info exists ::env(TIMING_CORNERS)]} {
  set corners $::env(TIMING_CORNERS)
  define_corners {*}$corners
}

proc read_corner_liberty {corners corner file} {
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

foreach lib_corner $corners {
  foreach vt {L R SL} {
    foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                    OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                    SEQ_%sVT_%s_nldm_220123.lib} {
      read_corner_liberty $corners $lib_corner $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $lib_corner]
    }
  }

  # The register files have a typical view only
  foreach macro $::env(MACRO_NAMES) {
    read_corner_liberty $corners $lib_corner $platform/lib/NLDM/$macro.lib
  }

  # Views of the partition at the top, one file a corner
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach view $::env(BLOCK_LIBS) {
      read_corner_liberty $corners $lib_corner [string map [list %CORNER% $lib_corner] $view]
    }
  }
}

# ------------------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------------------
read_db $results/$::env(STAGE_INPUT)

# What the constraints print is kept, so that CI can refuse a warning
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$failed} {
  error $message
}

source $platform/setRC.tcl

# Clock nets are routed on M5 and above, whose resistance is far below the
# platform's blended clock estimate.
set_wire_rc -clock -layer M5

# The M8 and M9 layers carry no resistance in the platform's files
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# ------------------------------------------------------------------------------
# Placement padding
# ------------------------------------------------------------------------------
# PLACE_PAD sites are kept free east and west of every cell in each
# legalization, so that the M1 pins of neighbouring cells do not meet in
# the same M2 tracks. Without it the first detailed-routing pass of the top
# left 24,861 M2 end-of-line keep-outs in the dense rows of the request
# ingress (top_route_2). place.tcl pads global placement the same way.
set place_pad 0
if {[info exists ::env(PLACE_PAD)]} {
  set place_pad $::env(PLACE_PAD)
}
set_placement_padding -global -left $place_pad -right $place_pad
# Cells fixed by the floorplan (the handshake anchors of the top, see
# floorplan_top.tcl, and the taps) stand on sites spaced for their scan
# flops, closer than the padding, and failed check_placement with it
# (top_place_11: 133 anchors; top_place_14, taps still padded: 5 anchors
# beside a tap): they keep none of their own.
if {$place_pad > 0 && [ord::get_db_block] ne "NULL"} {
  # dpl::set_padding_inst takes the database instance: get_cells missed
  # every name with an escaped bracket (143 of 146 in top_place_13).
  set anchored 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
      dpl::set_padding_inst $inst 0 0
      incr anchored
    }
  }
  if {$anchored} {
    puts "placement padding: $place_pad sites, none for $anchored fixed cells"
  }
}

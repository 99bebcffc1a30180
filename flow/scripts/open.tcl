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
# Liberty, one corner a session
# ------------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl

foreach vt {L R SL} {
  foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                  OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                  SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
  }
}

# The register files have a typical view only
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Views of the placed partition at the top
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach view $::env(BLOCK_LIBS) {
    read_liberty $view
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

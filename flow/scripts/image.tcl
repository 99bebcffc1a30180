# ==============================================================================
# image.tcl
# Picture of a level without a display
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE_INPUT)

# The supply straps would hide the cells
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/[file rootname $::env(STAGE_INPUT)].png

# ----------------------------------------------------------------------------
# image.tcl
# Layout picture of a level for the run records
# ----------------------------------------------------------------------------

# Signal routing and cells, without the supply grid
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Layers/TopVia2 false} \
  $::env(IMAGE_FILE)

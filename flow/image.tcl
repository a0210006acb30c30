# ==============================================================================
# image.tcl : picture of a stage of the level
# ==============================================================================

set stage $::env(IMAGE_STAGE)
read_db $::env(OUT)/$stage.odb

# The supply straps would hide the cells
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT)/$stage.png

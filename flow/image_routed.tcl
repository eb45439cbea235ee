# Layout picture of the routed level

read_db $::env(BUILD_DIR)/final.odb

# Hide the supply straps, so the cells, the macros and the signal wires show.
# Draw at 0.12 um a pixel, because standard cells are left out of coarser pictures.
save_image -resolution 0.12 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/routed.png

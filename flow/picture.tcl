# ==============================================================================
# picture.tcl: small picture of a layout from its DEF
# ==============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps are left out, so the cells and macros show.
save_image -resolution 0.06 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PICTURE)

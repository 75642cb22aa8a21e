# =============================================================================
# image.tcl  Layout pictures
# =============================================================================

# Cells, macros, pins and blockages over the die, without the power grid
proc flow_save_image {path} {
  save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $path
}

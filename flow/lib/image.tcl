# =============================================================================
# image.tcl  Layout pictures
# =============================================================================

# Cells, macros, pins and blockages over the die, without the power grid
proc flow_save_image {path {width 2400}} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $path
}

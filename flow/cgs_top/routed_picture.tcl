# ============================================================================
# routed_picture.tcl  Picture of the routed top without its grid
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The M8 and M9 straps cover the whole die, so the supply nets are hidden.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)

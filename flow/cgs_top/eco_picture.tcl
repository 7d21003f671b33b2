# ============================================================================
# eco_picture.tcl  Close-up of the ECO's new nets
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The DEF holds the ECO's own nets alone, over the south band between the
# AHB-Lite inputs and the ingress registers
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution -area $::env(IMAGE_AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)

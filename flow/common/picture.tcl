# ============================================================================
# picture.tcl  Layout picture of a placed DEF
# ============================================================================

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# One pixel for each 0.1 um
save_image -resolution 0.1 $::env(IMAGE_FILE)

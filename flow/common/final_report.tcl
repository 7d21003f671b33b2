# ============================================================================
# final_report.tcl  Extracted timing at each corner of the routed design
# ============================================================================

# The flow reads the extracted parasitics once for all corners. Read for
# each corner they give the hold slack that sign-off finds at the fast one.
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] report_stage.tcl]
report_stage final

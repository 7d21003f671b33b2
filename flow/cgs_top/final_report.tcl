# ============================================================================
# final_report.tcl  Slack on extracted parasitics at both corners
# ============================================================================

# The flow reads the extracted parasitics once. Each corner reads them again
# on its own, so that hold at the fast corner is timed as sign-off times it.
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(STAGE_REPORT_TCL)
report_stage final

# ============================================================================
# grt_report.tcl  Slack and clock tree on global routes
# ============================================================================

source $::env(STAGE_REPORT_TCL)
report_stage grt

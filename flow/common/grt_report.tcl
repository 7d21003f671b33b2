# ============================================================================
# grt_report.tcl  Timing figures on the global routes
# ============================================================================

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report_stage.tcl]
report_stage grt

# ============================================================================
# cts_repair.tcl  Timing repair against the built tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
source $::env(STAGE_REPORT_TCL)
report_stage cts

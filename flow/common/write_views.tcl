# ============================================================================
# write_views.tcl  Timing view of one corner and the abstract
# ============================================================================

# One corner a session: with several loaded, each view takes the slow
# corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Constraints against the built tree, from a copy without set_driving_cell,
# since the model would count the driver into every arc of the ports.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Resolved constraints of the mode, for the hand-off
if {[info exists ::env(VIEW_SDC_OUT)] && $::env(VIEW_SDC_OUT) ne ""} {
    write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}

# The model's arcs start at the clock pin, so the source latency stays out.
if {$::env(VIEW_LIB) ne ""} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
}

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

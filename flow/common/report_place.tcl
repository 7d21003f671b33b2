# ============================================================================
# report_place.tcl  Placed timing, threshold mix and area
# ============================================================================

estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/place_timing.rpt w]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The flow times scan_en at the functional clock. The functional view holds
# it low, as the sign-off func mode does.
foreach view {flow func} {
    if {$view eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    puts $report [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps" $view \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
puts $report ""

puts $report [format "%-60s %-60s %7s" Startpoint Endpoint Slack]
foreach path [find_timing_paths -path_delay max -group_path_count 25 -sort_by_slack] {
    puts $report [format "%-60s %-60s %7.1f" \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
}
puts $report ""
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Threshold mix and area
# ----------------------------------------------------------------------------

set counts {L 0 R 0 SL 0}
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
    puts $report [format "%-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "Area %.1f um2 of %.1f um2, utilization %.1f%%" \
    $area $core_area [expr {100.0 * $area / $core_area}]]
close $report

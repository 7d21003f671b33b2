# ============================================================================
# report_stage.tcl  Timing, clock and cell figures of a stage
# ============================================================================

# $::env(REPORTS_DIR)/STAGE_timing.rpt for the design as it stands. The flow
# view times scan_en free at the functional clock; the func view holds it low.
proc report_stage {stage} {
    set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
    puts $report "Stage $stage"
    puts $report ""

    # Slack by view and corner
    puts $report [format "%-5s %-5s %10s %11s %10s %11s" \
        View Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
    foreach view {flow func} {
        if {$view eq "func"} {
            set_case_analysis 0 [get_ports scan_en]
        }
        foreach corner [lmap scene [sta::scenes] {$scene name}] {
            set slack {}
            foreach side {max min} {
                set path [find_timing_paths -path_delay $side -corner $corner]
                lappend slack [expr {[llength $path] ? [get_property $path slack] : "-"}]
            }
            puts $report [format "%-5s %-5s %10.1f %11s %10.1f %11s" $view $corner \
                [lindex $slack 0] "" [lindex $slack 1] ""]
        }
        puts $report [format "%-5s %-5s %10s %11.1f %10s %11.1f" $view all "" \
            [sta::time_sta_ui [sta::total_negative_slack_cmd max]] "" \
            [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    }
    puts $report ""

    # Worst paths of the func view
    puts $report [format "%-4s %-60s %-60s %7s" Side Startpoint Endpoint Slack]
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -group_path_count 15 -sort_by_slack] {
            puts $report [format "%-4s %-60s %-60s %7.1f" $side \
                [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]] \
                [get_property $path slack]]
        }
    }
    unset_case_analysis [get_ports scan_en]
    puts $report ""

    # Clock tree
    foreach command {report_clock_latency report_clock_skew} {
        with_output_to_variable text [list $command -digits 1]
        puts $report $text
    }

    # Cells, threshold mix and area
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set counts {L 0 R 0 SL 0}
    set buffers 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] eq "BLOCK"} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
        if {[regexp {^(BUF|HB|INV)} $name]} {
            incr buffers
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts $report [format "Cells %d, of which %d buffers and inverters" $cells $buffers]
    dict for {flavour count} $counts {
        puts $report [format "%-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $report [format "Cell area %.1f um2 of %.1f um2 core" $area $core_area]
    close $report
}

# ============================================================================
# port_groups.tcl  Worst path of each top port group
# ============================================================================

# Settings come from the environment: PORT_DB, PORT_SPEF, PORT_LIBS,
# PORT_SDC, PORT_CORNER (SS for setup, FF for hold) and PORT_REPORT.
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

set side [expr {$::env(PORT_CORNER) eq "FF" ? "min" : "max"}]
set groups {
    "ev* in"    from {ev*_valid ev*_data[*]}
    "ev* out"   to   {ev*_ready}
    "gnt* in"   from {gnt*_ready}
    "gnt* out"  to   {gnt*_valid gnt*_data[*]}
    "ahb_* in"  from {ahb_h*}
    "ahb_* out" to   {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}

set report [open $::env(PORT_REPORT) w]
puts $report [format "%-10s %-6s %-4s %9s  %s" Group Corner Side "Slack ps" Path]
foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "port_groups: no port matches $patterns"
    }
    set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        error "port_groups: no $side path $direction $patterns"
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {
        list [get_property $path slack] $path
    }]] 0 1]
    puts $report [format "%-10s %-6s %-4s %9.1f  %s -> %s" $group $::env(PORT_CORNER) $side \
        [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}
close $report

# ============================================================================
# eco_repair.tcl  Timing and electrical repair on the routed database
# ============================================================================

# Settings come from the environment: ECO_DB_IN, ECO_DB_OUT, ECO_SDC,
# ECO_REPORT, SLOW_LIBS, FAST_LIBS, RCX_RULES, PLATFORM_DIR, the routing
# layers of the flow, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN.

# ----------------------------------------------------------------------------
# Design, corners and constraints
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set work  [file rootname $::env(ECO_DB_OUT)]
set lines {}

# Both corners read the one extraction that the kit's rules give
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Worst slack of each side and view, and the electrical misses
proc figures {} {
    set result {}
    foreach view {flow func} {
        if {$view eq "func"} {
            set_case_analysis 0 [get_ports scan_en]
        }
        foreach {corner side} {slow max fast min} {
            set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner] {
                get_property $path slack
            }]
            dict set result "$view $side $corner" \
                [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        }
        if {$view eq "func"} {
            unset_case_analysis [get_ports scan_en]
        }
    }
    dict set result "slew misses" [sta::max_slew_violation_count]
    dict set result "capacitance misses" [sta::max_capacitance_violation_count]
    dict set result "fanout misses" [sta::max_fanout_violation_count]
    return $result
}

proc cells {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $found
}

proc pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

extract $work.before.spef
set before [figures]
set cells_before [cells $block]
set pins_before  [pins $block]

# The fillers go back after the repair, each gap with the same kinds
set fillers [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    expr {[regexp {^(FILLER|DECAP)} $name] ? $name : [continue]}
}]]
remove_fillers
global_route -start_incremental

# Ports that meet logic, without a buffer or tie between
proc bare_ports {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[lsearch -regexp $masters {^TIE}] >= 0} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
        }]
        if {[llength $loads]} {
            lappend found $bterm [lindex $loads 0]
        }
    }
    return $found
}

# Port buffers
# Placement repair can fold a port's buffer into a larger gate. Such a port
# gets a buffer of its own again, held by dont_touch, ahead of the repair,
# so that hold is repaired once. A second hold pass after the repair padded
# endpoints that already met the margin and took 10 ps of the top's setup.
set port_buffers {}
foreach {bterm load} [bare_ports $block] {
    set net  [$bterm getNet]
    set base [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [$net getName]] \
        -location [lmap coordinate [[$load getInst] getLocation] {expr {$coordinate / double([$block getDbUnitsPerMicron])}}] \
        -buffer_name port_buffer_$base -net_name ${base}_port
    foreach inst [$block getInsts] {
        if {[string match port_buffer_$base* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    lappend port_buffers [$bterm getName]
}

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set bare [lmap {bterm load} [bare_ports $block] {$bterm getName}]
if {[llength $bare]} {
    utl::error FLW 60 "ports meet logic after the repair: [join $bare {, }]"
}

# New and resized cells are legalized around the others, which stay put
set changed {}
set added   0
set resized 0
dict for {name entry} [cells $block] {
    if {![dict exists $cells_before $name]} {
        dict set changed $name 1
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
        dict set changed $name 1
        incr resized
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

if {[dict size $changed] == 0 && $removed == 0} {
    global_route -end_incremental
    file copy -force $::env(ECO_DB_IN) $::env(ECO_DB_OUT)
    lappend lines "The repair changed nothing: no cell was added, resized or removed,"
    lappend lines "and the routed database is passed on as it is."
    set after $before
    set rerouted 0
} else {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net whose pins changed, or that reaches a changed cell, is routed again
    set dirty {}
    dict for {name entry} [pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entry} {
            dict set dirty $name 1
        }
    }
    foreach name [dict keys $changed] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set dirty [$net getName] 1
            }
        }
    }
    foreach name [dict keys $dirty] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set rerouted [dict size $dirty]

    global_route -end_incremental
    detailed_route -output_drc $work.drc.rpt -verbose 0
    filler_placement $fillers
    global_connect
    check_placement

    # The database is written ahead of extraction, which drops the router's patches
    write_db $::env(ECO_DB_OUT)
    extract $work.after.spef
    set after [figures]
    set markers [llength [regexp -all -inline -line {violation type} [read [open $work.drc.rpt]]]]
    if {[llength $port_buffers]} {
        lappend lines "Ports given a buffer of their own: [join $port_buffers {, }]"
    }
    lappend lines "The repair added $added cells, resized $resized and removed $removed,"
    lappend lines "$rerouted nets were routed again, and the router left $markers markers."
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(ECO_REPORT) w]
puts $report "ECO repair of [$block getName] on the routed database"
puts $report ""
puts $report [format "Margins: setup %s ps, hold %s ps" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
puts $report [join $lines "\n"]
puts $report ""
puts $report [format "%-26s %10s %10s" Figure Before After]
dict for {key value} $before {
    puts $report [format "%-26s %10s %10s" $key $value [dict get $after $key]]
}
close $report
puts [join $lines "\n"]

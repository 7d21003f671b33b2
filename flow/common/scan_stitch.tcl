# ============================================================================
# scan_stitch.tcl  Scan chains stitched by flop location
# ============================================================================

# A first placement by wire length gives the flops their places. The
# timing-driven placement of the next steps starts again from the netlist.
global_placement -density $::env(PLACE_DENSITY)

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: the design has no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flops by band
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
set total [llength $flops]
if {$total < $chains} {
    error "scan_stitch: $total scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

# Each chain takes a horizontal band with an equal share of the flops. It
# runs west through the lower half of its band and back east through the
# upper half, so that both ends come out at the pin edge. Inside a half the
# chain snakes through columns 5 um wide.
set column [expr {5 * [$block getDbUnitsPerMicron]}]
set height [[$block getDieArea] dy]

proc serpentine {members column height east_first} {
    set keyed {}
    foreach flop $members {
        lassign $flop x y
        set rank [expr {$x / $column}]
        if {$east_first} {
            set rank [expr {-$rank}]
        }
        set along [expr {$rank % 2 ? $height - $y : $y}]
        lappend keyed [list [expr {double($rank) * 2 * $height + $along}] [lindex $flop 2]]
    }
    return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] \
                            [expr {($chain + 1) * $total / $chains - 1}]]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
        [serpentine [lrange $band 0 [expr {$half - 1}]] $column $height 1] \
        [serpentine [lrange $band $half end] $column $height 0]]

    # The last flop drives scan_out, so it must not drive a port already.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        set net [[[lindex $order $last] findITerm QN] getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} {
            break
        }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low. The tie cell and its net go, and the port
    # takes the last flop's output.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL"} {
        error "scan_stitch: the design has no port scan_out\[$chain\]"
    }
    set old_net [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL"} {
        set loads [$old_net getITerms]
        if {[llength $loads] == 1} {
            set tie [[lindex $loads 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
    $out_port connect $previous

    puts $report "chain $chain [llength $order] flops"
    foreach flop $order {
        puts $report "  [$flop getName]"
    }
    puts "Scan chain $chain: [llength $order] flops"
}
close $report

# ============================================================================
# spare_cells.tcl  Spare gate groups for metal-only ECOs
# ============================================================================

# Each group is the gates that a small functional fix needs, one flop, and a
# tie cell that holds every input low. The groups are spread evenly over the
# free rows of the core. Gates, ties and tie nets are dont_touch so that
# repair leaves them alone. The flop stays free, since the tree builder
# stops on a dont_touch sink, and joins the clock net like any register.
set block  [ord::get_db_block]
set db     [ord::get_db]
set units  [$block getDbUnitsPerMicron]
set groups $::env(SPARE_GROUPS)

set group_cells {
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_R
}
set tie_cell  TIELOx1_ASAP7_75t_R
set flop_cell DFFHQNx1_ASAP7_75t_R

set clock_port [$block findBTerm $::env(CLOCK_PORT)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spare_cells: no net on the clock port $::env(CLOCK_PORT)"
}
set clock_net [$clock_port getNet]

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------

# Candidate points every 4 um inside the rows, away from macros, their
# halo and every placement blockage
set halo     [expr {round(2.0 * $units)}]
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend occupied [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend occupied [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set pitch  [expr {round(4.0 * $units)}]
set points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y - [[$block getCoreArea] yMin]) % $pitch >= [$box dy]} {
        continue
    }
    for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax] - $pitch / 2} {incr x $pitch} {
        set free 1
        foreach area $occupied {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend points [list $x $y]
        }
    }
}
if {[llength $points] < $groups} {
    error "spare_cells: [llength $points] free places for $groups groups"
}

# ----------------------------------------------------------------------------
# Even spread
# ----------------------------------------------------------------------------

# Centroids of the free points by k-means, seeded by farthest-point
# sampling, then each snapped to its nearest free point
proc distance2 {a b} {
    expr {double([lindex $a 0] - [lindex $b 0]) ** 2 + double([lindex $a 1] - [lindex $b 1]) ** 2}
}

proc nearest {point centres} {
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
        set d [distance2 $point $centre]
        if {$d < $best_distance} {
            set best_distance $d
            set best $index
        }
        incr index
    }
    return $best
}

set centres [list [lindex $points [expr {[llength $points] / 2}]]]
while {[llength $centres] < $groups} {
    set far {}
    set far_distance -1
    foreach point $points {
        set d [distance2 $point [lindex $centres [nearest $point $centres]]]
        if {$d > $far_distance} {
            set far_distance $d
            set far $point
        }
    }
    lappend centres $far
}

for {set round 0} {$round < 25} {incr round} {
    set sums [lrepeat $groups {0 0 0}]
    foreach point $points {
        set index [nearest $point $centres]
        lassign [lindex $sums $index] sx sy count
        lset sums $index [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$count + 1}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
        lassign $sum sx sy count
        if {$count == 0} {
            lappend moved $centre
        } else {
            lappend moved [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
        }
    }
    set centres $moved
}

set places [lmap centre $centres { lindex $points [nearest $centre $points] }]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set created 0
set group 0
foreach place $places {
    lassign $place x y

    set tie_net [odb::dbNet_create $block spare_tie_$group]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] spare_${group}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    foreach mterm [[$tie getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            [$tie findITerm [$mterm getName]] connect $tie_net
        }
    }
    $tie setDoNotTouch 1

    set offset 0
    set index 0
    foreach cell $group_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spare_cells: no cell $cell"
        }
        set inst [odb::dbInst_create $block $master spare_${group}_$index]
        incr offset [$master getWidth]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        if {$cell ne $flop_cell} {
            $inst setDoNotTouch 1
        }
        incr index
        incr created
    }
    $tie_net setDoNotTouch 1
    incr group
}

puts "Spare cells: $created in $group groups of [llength $group_cells], with $group tie cells"

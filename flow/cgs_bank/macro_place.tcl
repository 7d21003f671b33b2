# ============================================================================
# macro_place.tcl  Lane tiles of facing register-file pairs
# ============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

# ----------------------------------------------------------------------------
# Macros by lane
# ----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {lane\D*?(\d+)} $name -> lane]} {
        error "macro_place: no lane index in $name"
    }
    dict lappend lanes $lane $inst
}
if {![dict size $lanes]} {
    error "macro_place: no register files found"
}

# ----------------------------------------------------------------------------
# Tile geometry
# ----------------------------------------------------------------------------

# The pin band on the east edge holds the event queues, dispatch and grant
# merge. West of it each lane gets a tile of equal width, lane 0 first.
# A tile holds columns of facing pairs stacked two high. The left macro of a
# pair is mirrored, so that both pin edges face the lane logic between them.
set first      [lindex [dict get $lanes [lindex [dict keys $lanes] 0]] 0]
set macro_w    [expr {[[$first getMaster] getWidth] / $dbu}]
set macro_h    [expr {[[$first getMaster] getHeight] / $dbu}]
set halo_x     $::env(MACRO_ROWS_HALO_X)
set site_w     0.054
set track_grid 2.16
set lane_count [dict size $lanes]
set tile_w     [expr {($core_ux - $core_lx - $::env(BANK_PIN_BAND)) / $lane_count}]

proc snap {value origin grid} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# The router reaches a pin of the M4 column through a via to an M5 track.
# Where a track crosses the column, or its wire touches the column's outer
# edge, the via's M4 landing runs back to the ends of the macro's supply
# bars and breaks their spacing, pin after pin. Each macro is therefore moved
# by whole sites until the column lies between two tracks, the outer one at
# least half a wire and 4 nm beyond it. The move also keeps the M5 straps
# off the ends of the supply bars, where their vias would leave M4 shapes
# that are not rectangles.
set tech   [[ord::get_db] getTech]
set m5     [$tech findLayer M5]
set tracks [$block findTrackGrid $m5]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {$track_origin / $dbu}]
set track_step   [expr {$track_step / $dbu}]
set track_clear  [expr {[$m5 getWidth] / $dbu / 2 + 0.004}]

set pin_w {}
set bar_ends {}
foreach mterm [[$first getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$mterm getSigType] eq "POWER"} {
                lappend bar_ends [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
            } elseif {[$mterm getSigType] eq "SIGNAL" && ![llength $pin_w]} {
                set pin_w [expr {([$box xMax] - [$box xMin]) / $dbu}]
            }
        }
    }
}
set bar_ends [list [tcl::mathfunc::min {*}$bar_ends] [tcl::mathfunc::max {*}$bar_ends]]
set straps   [list $::env(BANK_STRAP_OFFSET) [expr {$::env(BANK_STRAP_OFFSET) \
    + $::env(BANK_STRAP_WIDTH) + $::env(BANK_STRAP_SPACING)}]]

# Pins of an R0 macro face west, those of an MY macro east. The gap runs
# outwards from the column's outer edge to the next track.
proc track_gap {x orient width origin step} {
    set gap [expr {$orient eq "R0" ? $x - $origin : $origin - $x - $width}]
    return [expr {$gap - $step * floor($gap / $step + 1e-9)}]
}

proc clear_of_straps {x orient width bar_ends straps} {
    set pitch $::env(BANK_STRAP_PITCH)
    set keep  [expr {$::env(BANK_STRAP_WIDTH) + 0.1}]
    foreach end $bar_ends {
        if {$orient eq "MY"} {
            set end [expr {$width - $end}]
        }
        foreach start $straps {
            set phase [expr {$x + $end - $start}]
            set phase [expr {$phase - $pitch * floor($phase / $pitch)}]
            if {$phase < $keep || $phase > $pitch - $keep} {
                return 0
            }
        }
    }
    return 1
}

proc routable_x {x orient} {
    foreach name {macro_w site_w pin_w bar_ends straps track_origin track_step track_clear} {
        upvar $name $name
    }
    for {set index 0} {$index <= 32} {incr index} {
        set step  [expr {$index % 2 ? ($index + 1) / 2 : -$index / 2}]
        set moved [expr {$x + $step * $site_w}]
        set gap [track_gap $moved $orient $macro_w $track_origin $track_step]
        if {$gap >= $track_clear - 1e-6 && $gap < $track_step - $pin_w - 1e-6
            && [clear_of_straps $moved $orient $macro_w $bar_ends $straps]} {
            return $moved
        }
    }
    error "macro_place: no place near $x keeps M5 tracks clear of the pins of an $orient macro"
}

# Rows and M4 tracks meet every 2.16 um, so macros on that grid keep their
# M4 pins on track.
set bottom_y $core_ly
set top_y    [snap [expr {$core_uy - $macro_h}] $core_ly $track_grid]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach lane [lsort -integer [dict keys $lanes]] {
    set named [lmap inst [dict get $lanes $lane] {list [$inst getName] $inst}]
    set macros [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
    if {[llength $macros] % 2} {
        error "macro_place: lane $lane has an odd number of register files"
    }
    set pairs   [expr {[llength $macros] / 2}]
    set columns [expr {($pairs + 1) / 2}]
    set column_w [expr {$tile_w / $columns}]
    set tile_ux [expr {$core_ux - $::env(BANK_PIN_BAND) - $lane * $tile_w}]
    set tile_lx [expr {$tile_ux - $tile_w}]

    for {set pair 0} {$pair < $pairs} {incr pair} {
        set column   [expr {$pair / 2}]
        set column_x [expr {$tile_lx + $column * $column_w}]
        set y        [expr {$pair % 2 ? $top_y : $bottom_y}]
        set left_x   [snap [expr {$column_x + $halo_x}] $core_lx $site_w]
        set right_x  [snap [expr {$column_x + $column_w - $halo_x - $macro_w}] $core_lx $site_w]
        set left_x   [routable_x $left_x MY]
        set right_x  [routable_x $right_x R0]

        set left  [lindex $macros [expr {2 * $pair}]]
        set right [lindex $macros [expr {2 * $pair + 1}]]
        place_macro -macro_name [$left getName]  -location [list $left_x $y]  -orientation MY
        place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
        foreach inst [list $left $right] {
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            puts [format "Lane %d %-50s %-2s at %8.3f %8.3f" $lane [$inst getName] \
                [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
        }
    }
}

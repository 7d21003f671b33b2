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

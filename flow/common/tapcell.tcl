# ============================================================================
# tapcell.tcl  Well taps and end caps, rows cut around macros
# ============================================================================

# A checkerboard of taps 25 um apart keeps every cell within about 13 um of
# a tap along both of its wells.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Short rows
# ----------------------------------------------------------------------------

# The tap placer skips short row pieces beside macros. Each such piece gets
# a tap at its west end, or its cells would be out of reach of a tap.
set db    [ord::get_db]
set block [ord::get_db_block]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]

set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps [$box yMin]]} {
        foreach span [dict get $taps [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {$covered || [$box dx] < [$tap_master getWidth]} {
        continue
    }
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
puts "Taps added in short rows: $added"

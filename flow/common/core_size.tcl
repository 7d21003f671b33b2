# ============================================================================
# core_size.tcl  Core outline from the synthesized area
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

# Every flop becomes a scan flop right after this step, so each one counts
# at the size of its scan twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin_name]} {
        set master [$db findMaster $twin_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The height is set by the top's bank rows. It is a whole number of rows
# and of M4 tracks (8 rows, 2.16 um), so that macros stacked from either
# edge keep their pins on track. The width is a whole number of sites and of
# M3 and M5 tracks (0.432 um).
set height_grid 2.16
set width_grid  0.432
set utilization [expr {$::env(BANK_UTILIZATION) / 100.0}]

set height [expr {round($::env(BANK_CORE_HEIGHT) / $height_grid) * $height_grid}]
set width  [expr {($cell_area + $macro_area) / $utilization / $height}]
set width  [expr {ceil($width / $width_grid - 1e-9) * $width_grid}]

# A frozen outline keeps its width, and the utilization is reported against
# the target.
if {[info exists ::env(BANK_CORE_WIDTH)] && $::env(BANK_CORE_WIDTH) ne ""} {
    puts [format "Outline frozen at %.3f um wide; the synthesized area at %.0f%% needs %.3f um" \
        $::env(BANK_CORE_WIDTH) [expr {100.0 * $utilization}] $width]
    set width [expr {round($::env(BANK_CORE_WIDTH) / $width_grid) * $width_grid}]
}

set outline [format "0 0 %.3f %.3f" $width $height]
set ::env(DIE_AREA)  $outline
set ::env(CORE_AREA) $outline

puts [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $width $height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

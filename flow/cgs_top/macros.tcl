# ============================================================================
# macros.tcl  Bank placement, keep-out and cell blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set centre     [expr {$die_width / 2.0}]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank 2r sits west of the spine in row r, placed R0, and bank 2r+1 east of
# it, placed MY, so both pin edges face the spine.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 1 "expected 8 banks, found [llength $banks]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set row_pitch   [expr {$bank_height + $::env(TOP_CHANNEL)}]

foreach inst $banks {
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    utl::error FLW 2 "no bank number in [$inst getName]"
  }
  set row [expr {$number / 2}]
  set y   [expr {$::env(TOP_SOUTH_BAND) + $row * $row_pitch}]
  if {$number % 2 == 0} {
    set x $::env(TOP_MARGIN)
    set orientation R0
  } else {
    set x [expr {$die_width - $::env(TOP_MARGIN) - $bank_width}]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

# The top's cells go to the spine and the south band only. The columns of
# banks, with their channels and margins, are closed to placement.
set spine_west  0
set spine_east  $die_width
set band_top    $die_height
foreach inst $banks {
  set box [$inst getBBox]
  set west  [expr {[$box xMin] / double($dbu)}]
  set east  [expr {[$box xMax] / double($dbu)}]
  set south [expr {[$box yMin] / double($dbu)}]
  if {$east <= $centre} {
    set spine_west [expr {max($spine_west, $east)}]
  } else {
    set spine_east [expr {min($spine_east, $west)}]
  }
  set band_top [expr {min($band_top, $south)}]
}

# The bank abstract covers M1 to M6 up to its edge, so rows and their rails
# stop short of it. A rail that abutted it would break the M1 and M2 spacing.
set gap $::env(TOP_BANK_GAP)
create_blockage -region [list 0 $band_top [expr {$spine_west + $gap}] $die_height]
create_blockage -region [list [expr {$spine_east - $gap}] $band_top $die_width $die_height]

# The rail along the banks' south edge gets no via, because the straps end
# at the banks. The top row of the south band is closed under the bank
# columns, so that its cells hang on the rail below. On that rail the static
# drop of VSS reached 2.9%.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band_edge  [expr {$band_top - $row_height}]
create_blockage -region [list 0 $band_edge [expr {$spine_west + $gap}] $band_top]
create_blockage -region [list [expr {$spine_east - $gap}] $band_edge $die_width $band_top]
utl::info FLW 3 [format "spine %.3f to %.3f um, south band %.3f um" $spine_west $spine_east $band_top]

# ----------------------------------------------------------------------------
# PVT monitor keep-out
# ----------------------------------------------------------------------------

# No cell and no wire of M1 to M7 may enter it. The grid crosses it on M8
# and M9 only.
set keepout [list [expr {$centre - $::env(TOP_KEEPOUT_WEST)}] 0 \
                  [expr {$centre - $::env(TOP_KEEPOUT_EAST)}] $::env(TOP_KEEPOUT_HEIGHT)]
utl::info FLW 4 [format "keep-out %.3f %.3f %.3f %.3f um" {*}$keepout]

# The blockages reach 1 um past the keep-out, because the grid stretches a
# trimmed strap end to meet the via of the strap above it, and cell rails
# within that margin could not reach a strap.
set clearance 1.0
lassign $keepout x1 y1 x2 y2
set closed [list [expr {$x1 - $clearance}] $y1 [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
create_blockage -region $closed

set tech [ord::get_db_tech]
lassign [lmap value $closed {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}

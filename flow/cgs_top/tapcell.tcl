# ============================================================================
# tapcell.tcl  Rows cut to the spine and band, then taps
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows are cut wherever a hard placement blockage covers them, so that no
# tap or end cap lands in a bank column, a channel or the keep-out.
set closed {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend closed [[$blockage getBBox] getBox]
  }
}

set cut 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set site  [$row getSite]
  set width [$site getWidth]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach shape $closed {
    if {[$shape yMin] >= [$box yMax] || [$shape yMax] <= [$box yMin]} continue
    set left {}
    foreach span $spans {
      lassign $span from to
      if {[$shape xMin] > $from} {
        lappend left [list $from [expr {min($to, [$shape xMin])}]]
      }
      if {[$shape xMax] < $to} {
        lappend left [list [expr {max($from, [$shape xMax])}] $to]
      }
    }
    set spans $left
  }
  if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} continue

  set name   [$row getName]
  set orient [$row getOrient]
  set origin [$box xMin]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  set part 0
  foreach span $spans {
    lassign $span from to
    set first [expr {$origin + int(ceil(($from - $origin) / double($width))) * $width}]
    set sites [expr {($to - $first) / $width}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_[incr part] $site $first $y $orient HORIZONTAL $sites $width
  }
}
utl::info FLW 20 "$cut rows cut by placement blockages"

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

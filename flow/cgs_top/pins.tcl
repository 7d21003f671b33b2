# ============================================================================
# pins.tcl  Stream, AHB-Lite and scan pins on free tracks
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set centre    [expr {$die_width / 2.0}]

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}

# Ports matching each pattern, bits in ascending order
proc ordered_ports {names patterns} {
  set ordered {}
  foreach pattern $patterns {
    lappend ordered {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $ordered
}

# Track centres of one layer along an edge within [from, to] microns, every
# stride tracks, clear of the supply wires that reach the edge
proc free_tracks {layer_name edge from to stride} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
  set reach [expr {2 * $dbu}]

  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$edge eq "south" && [$box yMin] < $reach} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
        if {$edge eq "west" && [$box xMin] < $reach} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
  set free {}
  set count 0
  foreach track $tracks {
    if {$track < $from * $dbu || $track > $to * $dbu} continue
    if {[incr count] % $stride} continue
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [list [expr {$track / double($dbu)}] $layer_name]
    }
  }
  return $free
}

# Spreads the ports evenly over the free slots, in order
proc place_in_order {ports slots edge} {
  set slots [lsort -real -index 0 $slots]
  set needed [llength $ports]
  set have   [llength $slots]
  if {$have < $needed} {
    utl::error FLW 10 "$edge edge: $needed pins for $have free slots"
  }
  set step [expr {$needed > 1 ? ($have - 1) / double($needed - 1) : 0}]
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {round($index * $step)}]] position layer
    if {$edge eq "south"} {
      set location [list $position 0]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  utl::info FLW 11 [format "%s edge: %d pins on %d free slots" $edge $needed $have]
}

# ----------------------------------------------------------------------------
# Stream pins, south edge east of the keep-out
# ----------------------------------------------------------------------------

# Event inputs come first from the spine outward, then the grant outputs,
# then clk and rst_n.
set stream {}
for {set i 0} {$i < 8} {incr i} {
  lappend stream {*}[ordered_ports $port_names [list ev${i}_valid ev${i}_ready ev${i}_data*]]
}
for {set i 0} {$i < 8} {incr i} {
  lappend stream {*}[ordered_ports $port_names [list gnt${i}_valid gnt${i}_ready gnt${i}_data*]]
}
lappend stream {*}[ordered_ports $port_names {clk rst_n}]

set window_west [expr {$centre - $::env(TOP_KEEPOUT_EAST) + $::env(TOP_PIN_CLEARANCE)}]
set window_east [expr {$die_width - $::env(TOP_PIN_CLEARANCE)}]
set slots [concat [free_tracks M5 south $window_west $window_east 4] \
                  [free_tracks M7 south $window_west $window_east 3]]
place_in_order $stream $slots south
utl::info FLW 12 [format "stream window %.3f to %.3f um" $window_west $window_east]

# ----------------------------------------------------------------------------
# AHB-Lite and scan pins, west edge of the south band
# ----------------------------------------------------------------------------

set west [ordered_ports $port_names {
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot*
  ahb_hwdata* ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata*
  scan_en scan_in* scan_out*
}]

set window_south $::env(TOP_PIN_CLEARANCE)
set window_north [expr {$::env(TOP_SOUTH_BAND) - $::env(TOP_PIN_CLEARANCE)}]
set slots [concat [free_tracks M4 west $window_south $window_north 4] \
                  [free_tracks M6 west $window_south $window_north 3]]
place_in_order $west $slots west

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

set placed  [concat $stream $west]
set missing {}
foreach port $port_names {
  if {$port ni $placed} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  utl::error FLW 13 "ports without a place: [lrange $missing 0 9]"
}

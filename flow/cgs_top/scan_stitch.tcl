# ============================================================================
# scan_stitch.tcl  Top flops threaded ahead of the bank chains
# ============================================================================

# A first placement by wire length gives the flops their places. The
# timing-driven placement of the next steps starts again from the netlist.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Top flops by band
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set chains 16
set total  [llength $flops]
if {$total < $chains} {
  utl::error FLW 30 "$total scan flops for $chains chains"
}

# Chain i ends in bank i/2, so the bands go up the die with the bank rows.
# Inside a band the chain snakes through columns 5 um wide from west to
# east, starting near the scan pins.
set flops  [lsort -integer -index 1 $flops]
set column [expr {5 * $dbu}]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The RTL joins scan_in[i] straight to its first bank chain. The top's share
# of flops goes in between: the port drives the first flop, and the last
# flop drives the bank pins that the port drove.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $chains}] \
                          [expr {($chain + 1) * $total / $chains - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop x y inst
    set rank [expr {$x / $column}]
    lappend keyed [list [expr {$rank * 1e9 + ($rank % 2 ? -$y : $y)}] $inst]
  }
  set order [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]

  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 31 "scan_in\[$chain\] drives nothing"
  }
  set previous [$port getNet]
  set bank_pins [$previous getITerms]
  if {![llength $bank_pins]} {
    utl::error FLW 32 "scan_in\[$chain\] reaches no bank chain"
  }
  foreach pin $bank_pins {
    $pin disconnect
  }

  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  foreach pin $bank_pins {
    $pin connect $previous
  }

  set targets [lmap pin $bank_pins {format "%s/%s" [[$pin getInst] getName] [[$pin getMTerm] getName]}]
  puts $report "chain $chain [llength $order] flops, then $targets"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report
utl::info FLW 33 "$total top flops stitched into $chains chains"

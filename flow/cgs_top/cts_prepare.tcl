# ============================================================================
# cts_prepare.tcl  Clock trunk up the spine with row taps
# ============================================================================

# The platform's clock wire (51 ohm/um) is a low-metal figure. The tree runs
# on M5 and above (19 ohm/um on M5), and is sized for that.
set_wire_rc -clock -layer M5

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set buffer     [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
if {$buffer eq "NULL"} {
  utl::error FLW 40 "no clock buffer [lindex $::env(CTS_BUF_LIST) 0]"
}

# ----------------------------------------------------------------------------
# Tap heights
# ----------------------------------------------------------------------------

# Each bank row gets a tap at the mean height of its two clock pins.
set banks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend banks $iterm
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 41 "the clock reaches [llength $banks] banks, not 8"
}
set heights {}
foreach iterm $banks {
  regexp {(\d+)$} [[$iterm getInst] getName] -> number
  lassign [$iterm getAvgXY] found x y
  dict lappend heights [expr {$number / 2}] $y
}
set tap_heights {}
foreach row {0 1 2 3} {
  lappend tap_heights [expr {round(([tcl::mathop::+ {*}[dict get $heights $row]]) / 2.0)}]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The port sits at the south edge, east of the spine. The trunk runs west
# along the south band to the foot of the spine, up to the middle between
# rows 1 and 2, and splits there into a lower and an upper branch. Each
# branch splits again into two row taps, so every tap sees the same buffers
# and about the same wire. No wire between buffers is over about 105 um.
proc trunk_buffer {block buffer name x y input} {
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

lassign [$clock_port getFirstPinLocation] found port_x port_y
set band_middle [expr {round(18.0 * $dbu)}]
set foot        [expr {round(30.0 * $dbu)}]
set lower_split [expr {([lindex $tap_heights 0] + [lindex $tap_heights 1]) / 2}]
set upper_split [expr {([lindex $tap_heights 2] + [lindex $tap_heights 3]) / 2}]
set middle      [expr {($lower_split + $upper_split) / 2}]

set net [trunk_buffer $block $buffer clk_trunk_root $port_x [expr {round(2.0 * $dbu)}] $clock_net]
set net [trunk_buffer $block $buffer clk_trunk_band [expr {($port_x + $centre) / 2}] $band_middle $net]
set net [trunk_buffer $block $buffer clk_trunk_foot $centre $foot $net]
set net [trunk_buffer $block $buffer clk_trunk_rise $centre [expr {($foot + $middle) / 2}] $net]
set net [trunk_buffer $block $buffer clk_trunk_middle $centre $middle $net]
set lower [trunk_buffer $block $buffer clk_trunk_lower $centre $lower_split $net]
set upper [trunk_buffer $block $buffer clk_trunk_upper $centre $upper_split $net]

set taps {}
foreach row {0 1 2 3} {
  set branch [expr {$row < 2 ? $lower : $upper}]
  lappend taps [trunk_buffer $block $buffer clk_tap_$row $centre [lindex $tap_heights $row] $branch]
}

# Trunk wires at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[string match clk_trunk_*_out [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Sinks onto the taps
# ----------------------------------------------------------------------------

# Every sink of the port moves to the tap nearest to it in height: the banks
# of a row, the top's registers beside it and the clock gates. The south band
# hangs on the tap of row 0. Each tap's tree then delays the registers by the
# insertion delay that the bank's timing view gives for its clock pin.
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_trunk_root [$inst getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best 0
  foreach row {1 2 3} {
    if {abs($y - [lindex $tap_heights $row]) < abs($y - [lindex $tap_heights $best])} {
      set best $row
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $best]
  incr moved
}

utl::info FLW 42 [format "clock trunk: %d sinks on taps at %s um" \
  $moved [join [lmap height $tap_heights {format %.1f [expr {$height / double($dbu)}]}] ", "]]

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The trees behind the clock gates are built first. The taps' trees, built
# by the flow next, then see the delay behind each gate and start the gate
# that much earlier. Built together, the gated registers came 150 ps late.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $gated

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [lmap net $taps {$net getName}]]

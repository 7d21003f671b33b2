# ============================================================================
# cts_repair.tcl  Macro clocks beside the registers, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Leaf nets of the register tree
# ----------------------------------------------------------------------------

# From the clock port through buffers and inverters, without passing a clock
# gate. A leaf net clocks flops and is reached through an even number of
# inverters, so that a macro clocked beside it sees the rising edge.
set leaves {}
set queue  [list [list [[$block findBTerm $::env(CLOCK_PORT)] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr flops
            continue
        }
        if {![regexp {^(BUF|INV)} [$master getName] -> kind]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
            }
        }
    }
    set driver [$net getFirstOutput]
    if {$flops && !$inverted && $driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        lappend leaves [list [$driver getInst] $x $y]
    }
}
if {![llength $leaves]} {
    error "cts_repair: no leaf net of the register tree found"
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# A register file's clock pins load a leaf as much as a dozen flops, so each
# macro gets a buffer of its own beside its pins. The buffer is a twin of
# the nearest leaf driver and hangs on the same net, so the macro is
# clocked at the depth of the registers around it.
set macro_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend macro_pins $inst_name $pin_name
}
set dbu     [$block getDbUnitsPerMicron]
set buffers {}
dict for {inst_name pin_names} $macro_pins {
    set macro [$block findInst $inst_name]
    set iterms [lmap pin_name $pin_names {$macro findITerm $pin_name}]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y

    set best {}
    foreach leaf $leaves {
        lassign $leaf driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $driver $distance]
        }
    }
    set twin [lindex $best 0]
    foreach iterm [$twin getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }

    set index  [llength [dict keys $buffers]]
    set buffer [odb::dbInst_create $block [$twin getMaster] "clkbuf_macro_$index"]
    set output [odb::dbNet_create $block "clknet_macro_$index"]
    dict set buffers $inst_name $buffer
    $output setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    foreach iterm $iterms {
        $iterm connect $output
    }

    # Beside the pins, on the side that faces the logic
    set box  [$macro getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] [expr {$pin_y - $dbu}]
    $buffer setPlacementStatus PLACED
}
global_connect
puts "Macro clock buffers: [dict size $macro_pins], beside [llength $leaves] register leaves"

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
source [file join [file dirname [info script]] report_stage.tcl]
report_stage cts

# ============================================================================
# pins.tcl  Bank pins on the spine edge in bus order
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# Bits of one port in ascending order, or the scalar port itself.
proc port_bits {block name} {
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
        lappend bits "$name\[$index\]"
    }
    if {![llength $bits]} {
        error "pins: the design has no port $name"
    }
    return $bits
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# South to north, as the spine bus runs: each event input with its credit
# return, then grants with their credit returns, configuration, tick, counts,
# init_done, reset and scan. The west banks sit at R0 and the east banks at
# MY, so this order holds along the spine on both sides.
set valid_bits  [port_bits $block ev_valid]
set data_bits   [port_bits $block ev_data]
set credit_bits [port_bits $block ev_credit]
set event_width [expr {[llength $data_bits] / [llength $valid_bits]}]

set order {}
for {set input 0} {$input < [llength $valid_bits]} {incr input} {
    lappend order [lindex $valid_bits $input]
    lappend order {*}[lrange $data_bits [expr {$input * $event_width}] \
        [expr {($input + 1) * $event_width - 1}]]
    lappend order [lindex $credit_bits $input]
}
foreach name {gnt_valid gnt_data gnt_credit gnt_first_credit gnt_delivered
              gnt_delivered_age cfg_credit_size cfg_pool_capacity cfg_timeout cfg_weights tick
              count_clipped count_empty count_reclaimed init_done rst_n
              scan_en scan_in scan_out} {
    lappend order {*}[port_bits $block $name]
}

# The clock enters at the middle of the edge, nearest the tree's centre.
set order [linsert $order [expr {[llength $order] / 2}] clk]

set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [$bterm getName]
    }
}
set missing {}
foreach name $signals {
    if {$name ni $order} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "pins: ports without a place in the order: [lrange $missing 0 9]"
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Pins alternate between M4 and M6 and are spread evenly over the edge. On
# M6 they keep clear of the supply straps that end at the same edge.
set layers {M4 M6}
set edge_x [$die xMax]
set margin [expr {round(1.0 * $dbu)}]
set low    [expr {[$die yMin] + $margin}]
set high   [expr {[$die yMax] - $margin}]

set blocked {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] eq "M6" && [$box xMax] >= $edge_x - $margin} {
                lappend blocked [list [$box yMin] [$box yMax]]
            }
        }
    }
}

foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set pitch [[$tech findLayer $layer] getPitch]
    set free($layer) {}
    foreach y [$grid getGridY] {
        if {$y < $low || $y > $high} {
            continue
        }
        set clear 1
        foreach span $blocked {
            if {$layer eq "M6" && $y > [lindex $span 0] - 2 * $pitch
                && $y < [lindex $span 1] + 2 * $pitch} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free($layer) $y
        }
    }
    set next($layer) 0
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each pin lies north of the one before it on either layer, so that the
# order holds along the edge and not only within a layer.
set count  [llength $order]
set step   [expr {double($high - $low) / ($count - 1)}]
set last_y [expr {$low - 1}]
for {set index 0} {$index < $count} {incr index} {
    set layer  [lindex $layers [expr {$index % 2}]]
    set target [expr {$low + $index * $step}]
    set tracks $free($layer)
    set slot   $next($layer)
    while {$slot < [llength $tracks] && [lindex $tracks $slot] <= $last_y} {
        incr slot
    }
    while {$slot + 1 < [llength $tracks] && [lindex $tracks [expr {$slot + 1}]] <= $target} {
        incr slot
    }
    if {$slot >= [llength $tracks]} {
        error "pins: no free $layer track left for [lindex $order $index]"
    }
    set y [lindex $tracks $slot]
    set last_y $y
    set next($layer) [expr {$slot + 2}]
    place_pin -pin_name [lindex $order $index] -layer $layer \
        -location [list [expr {$edge_x / $dbu}] [expr {$y / $dbu}]] -force_to_die_boundary
}

puts "Pins: $count placed on the east edge on [join $layers { and }]"

# ============================================================================
# eco_reset.tcl  Metal-only ECO: transfers refused in reset
# ============================================================================

# The change of eco/0001-reset-refuses-transfers.patch, mapped by hand onto
# the top's spare gates. Every existing gate keeps its function. New gates
# feed the state registers, the response's error input, one input of the
# OR3 that gives the address capture term, the port buffer of hreadyout
# and the ingress enable:
#
#   bit0      = refuse | hold & ~(ready & word) | transfer & ~(~bus_rst_n & error)
#   bit1      = old1 | ~bus_rst_n & refuse
#   bit2      = error | ~bus_rst_n & ~refuse & transfer
#   hresp     = old1 & old0 | error | ~bus_rst_n & refuse
#   hreadyout = ~s0 | s1 & s2 | ~bus_rst_n & ~s1 & ~s2
#   capture   = ~s0 | ~bus_rst_n | s1 & s2
#   enable    = ready & top_rst_n & bank_rst_n          every ingress
#
# refuse is state 101 and error 011. hold is ~bus_rst_n's complement and
# state 001, and transfer the AND4 of the bus inputs and the capture term,
# which is the whole next state of bit 0 while the bus reset view lasts.

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set work  [file rootname $::env(ECO_DB_OUT)]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_reset: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[instance $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_reset: $inst_name/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc inputs {net} {
    lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}
    }
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    error "eco_reset: [$inst getName] has no input"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    error "eco_reset: [$inst getName] has no output"
}

# The true sense of a register's QN output: the net of an inverter on it,
# after any buffers
proc true_net {qn_net} {
    set frontier [list $qn_net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [inputs $net] {
                set inst [$iterm getInst]
                if {[is_inverter $inst]} {
                    return [output_net $inst]
                }
                if {[is_buffer $inst]} {
                    lappend next [output_net $inst]
                }
            }
        }
        set frontier $next
    }
    error "eco_reset: no inverter on [$qn_net getName]"
}

# The logic net behind a chain of buffers
proc logic_net {net} {
    while 1 {
        set source [driver $net]
        if {$source eq "" || ![is_buffer [$source getInst]]} {
            return $net
        }
        set net [[input_pin [$source getInst]] getNet]
    }
}

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

set slave u_ahb_slave
foreach bit {0 1 2} {
    set state_n($bit) [pin_net "$slave.state\[$bit\]\$_DFF_P_" QN]
    set state($bit)   [true_net $state_n($bit)]
}
set bus_reset_n [pin_net {u_reset.u_bus_sync.stage[1]$_DFF_P_} QN]

foreach {key register} [list bit0 "$slave.state\[0\]\$_DFF_P_" bit1 "$slave.state\[1\]\$_DFF_P_" \
                            bit2 "$slave.state\[2\]\$_DFF_P_" hresp "$slave.ahb_hresp\$_DFF_P_"] {
    set pin [[instance $register] findITerm D]
    dict set registers $key $pin
    set old($key) [logic_net [$pin getNet]]
}

# Pin of a gate on a given net
proc pin_on {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco_reset: [$inst getName] has [llength $found] inputs on [$net getName]"
    }
    return [lindex $found 0]
}

# The next state of bit 0 is an AO21: a held transfer's outcome (ready and
# word size, and the hold state) or the sampled transfer, which comes from
# the AND4 beside the bus inputs and is the late signal.
set next0 [[driver $old(bit0)] getInst]
if {![regexp {^AO21} [[$next0 getMaster] getName]]} {
    error "eco_reset: state\[0\] is fed by [[$next0 getMaster] getName], not an AO21"
}
set hold_ready_n [[$next0 findITerm A1] getNet]
set hold         [[$next0 findITerm A2] getNet]
set transfer     [logic_net [[$next0 findITerm B] getNet]]

# The response's next value is an AO21 whose single input is the old next
# value of bit 2, the error end. It takes the new error term there.
set response [[driver $old(hresp)] getInst]
set response_pin [pin_on $response $old(bit2)]

# hreadyout: the gate behind the port's buffers is the OR3 of ~s0,
# ~bus_rst_n and s2, whose output also selects the address capture through
# an inverter. Its s2 input takes the new decode, which makes it the
# patched capture term. The new hreadyout drives the buffer at the port
# itself, which leaves the buffer ahead of it without load.
set ready_port [$block findBTerm ahb_hreadyout]
set chain      [$ready_port getNet]
set port_entry ""
while 1 {
    set source [driver $chain]
    if {$source eq "" || ![is_buffer [$source getInst]]} {
        break
    }
    if {$port_entry eq ""} {
        set port_entry [input_pin [$source getInst]]
    }
    set chain [[input_pin [$source getInst]] getNet]
}
if {$port_entry eq ""} {
    error "eco_reset: ahb_hreadyout has no output buffer"
}
set ready_gate [[driver $chain] getInst]
if {![regexp {^OR3} [[$ready_gate getMaster] getName]]} {
    error "eco_reset: hreadyout comes from [[$ready_gate getMaster] getName], not an OR3"
}
set capture_pin [pin_on $ready_gate $state(2)]
pin_on $ready_gate $bus_reset_n
pin_on $ready_gate $state_n(0)

# Ingress: the net that carries ready & top_rst_n into every ingress's
# registered ready, found as the input shared by all eight paths
set shared {}
for {set i 0} {$i < 8} {incr i} {
    set register [instance "g_ingress\[$i\].u_ingress.u_skid.in_ready\$_SDFF_PP0_"]
    set gate [[driver [logic_net [[$register findITerm D] getNet]]] getInst]
    set roots {}
    foreach iterm [$gate getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend roots [[logic_net [$iterm getNet]] getName]
        }
    }
    set shared [expr {$i == 0 ? $roots : [lmap name $shared {
        expr {$name in $roots ? $name : [continue]}
    }]}]
}
if {[llength $shared] != 1} {
    error "eco_reset: the ingress paths share [llength $shared] enable nets"
}
set ingress_enable [$block findNet [lindex $shared 0]]

# bank_rst_n is taken after the first buffer of its tree to the banks, whose
# wire runs north from the reset registers, away from the crowded rows
# around them
set bank_reset ""
foreach iterm [inputs [true_net [pin_net {u_reset.bank_rst_n$_DFF_P_} QN]]] {
    if {[is_buffer [$iterm getInst]]} {
        set bank_reset [output_net [$iterm getInst]]
    }
}
if {$bank_reset eq ""} {
    error "eco_reset: bank_rst_n has no buffer tree"
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# One row a gate: name, cell, where it belongs, and the net of each input.
# A name in the input list is another row's output. Each row takes the free
# spare of its cell nearest its place: beside the state registers for the
# hreadyout and capture decode and the refuse decode, midway between the
# bus inputs and the registers for the gates on the sampled transfer's path,
# near the bus inputs for the error decode, which has time to travel, and
# beside the ingress enable's driver. An AOI22 or OAI22 with its inputs in
# pairs serves as a NOR2 or NAND2. The far gates take ~bus_rst_n's complement
# through a buffer, which keeps the load off the hreadyout decode.
set nets [dict create \
    s0 $state(0) s1 $state(1) s2 $state(2) \
    n0 $state_n(0) n1 $state_n(1) n2 $state_n(2) \
    bus_reset_n $bus_reset_n bank_reset $bank_reset \
    hold_ready_n $hold_ready_n hold $hold transfer $transfer old1 $old(bit1) \
    ingress_enable $ingress_enable]

set gates {
    either_high     NAND2x1  state    {A n1 B n2}
    bus_reset       INVx2    state    {A bus_reset_n}
    bus_reset_far   BUFx2    state    {A bus_reset}
    ready_decode    OAI22x1  state    {A1 n1 A2 n2 B1 bus_reset B2 either_high}
    ready_n         NOR2x1   state    {A n0 B ready_decode}
    ready           INVx2    state    {A ready_n}
    refuse_low      NAND2x1  state    {A s0 B s2}
    refuse          NOR2x1   state    {A refuse_low B s1}
    refuse_n        OAI21x1  state    {A1 refuse A2 refuse B refuse}
    bit0_hold_n     AOI21x1  state    {A1 hold_ready_n A2 hold B refuse}
    view_refuse     AOI22x1  state    {A1 bus_reset A2 bus_reset B1 refuse_n B2 refuse_n}
    bit0_transfer   OAI21x1  middle   {A1 bus_reset_far A2 error_n B transfer}
    bit0            NAND2x1  middle   {A bit0_hold_n B bit0_transfer}
    view_not_refuse NOR2x1   middle   {A bus_reset_far B refuse}
    bit2_transfer   NAND2x1  middle   {A view_not_refuse B transfer}
    bit2            OAI22x1  middle   {A1 error_n A2 error_n B1 bit2_transfer B2 bit2_transfer}
    bit1_n          NOR2x1   middle   {A old1 B view_refuse}
    bit1            INVx2    middle   {A bit1_n}
    error_low       NAND2x1  bus      {A s0 B s1}
    error           NOR2x1   bus      {A error_low B s2}
    error_n         INVx2    bus      {A error}
    error_next      OAI21x1  bus      {A1 bus_reset_far A2 refuse_n B error_n}
    enable_n        NAND2x1  ingress  {A ingress_enable B bank_reset}
    enable          INVx2    ingress  {A enable_n}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set state_place [centre [instance "$slave.state\[0\]\$_DFF_P_"]]
set bus_place   [centre [[driver $transfer] getInst]]
set places [dict create \
    state   $state_place \
    bus     $bus_place \
    middle  [list [expr {([lindex $state_place 0] + [lindex $bus_place 0]) / 2}] \
                  [expr {([lindex $state_place 1] + [lindex $bus_place 1]) / 2}]] \
    ingress [centre [[driver $ingress_enable] getInst]]]

# Loads that move to a new net: the state registers' D pins, which leaves
# the hold buffer of bit 0 without load, since its new path is long enough,
# the response's error input, the OR3's s2 input, which makes it the
# capture term, and the port buffer of hreadyout
set moves [list \
    [dict get $registers bit0] bit0 \
    [dict get $registers bit1] bit1 \
    [dict get $registers bit2] bit2 \
    $response_pin            error_next \
    $capture_pin             ready_decode \
    $port_entry              ready]
foreach iterm [inputs $ingress_enable] {
    lappend moves $iterm enable
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while every input is on a spare tie net
proc free_spares {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^spare_tie_\d+$} [$net getName]]} {
                set free 0
            }
        }
        if {$free} {
            dict lappend found [[$inst getMaster] getName] $inst
        }
    }
    return $found
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set free_before [free_spares $block]
set free $free_before
set kinds {}
dict for {master list} $free_before {
    dict set kinds $master [llength $list]
}

# ----------------------------------------------------------------------------
# Wires before
# ----------------------------------------------------------------------------

proc wire_length {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}

# The new nets run tens of microns along the spare rows, and on M2 the
# router could not sort them out among the pins there. M2 is left to the
# pins, so that the long runs go to M4 and M6.
set_global_routing_layer_adjustment M2 0.9
global_route -start_incremental

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

set touched {}
set placed  {}

foreach {name cell place connections} $gates {
    dict set nets $name [odb::dbNet_create $block eco_$name]
}

foreach {name cell place connections} $gates {
    set master ${cell}_ASAP7_75t_R
    lassign [dict get $places $place] x y

    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "eco_reset: no free spare $master left for $name"
    }
    set best ""
    set best_distance Inf
    foreach inst [dict get $free $master] {
        set d [distance [centre $inst] [list $x $y]]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]

    # Spares and their tie nets are dont_touch, which holds off repair. The
    # mark is lifted for the change and set again on the gate afterwards.
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set old_net [$iterm getNet]
        if {$old_net ne "NULL"} {
            dict set touched [$old_net getName] 1
            $old_net setDoNotTouch 0
            $iterm disconnect
            $old_net setDoNotTouch 1
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect [dict get $nets $name]
        } else {
            set net [dict get $nets [dict get $connections [$mterm getName]]]
            $iterm connect $net
            dict set touched [$net getName] 1
        }
    }
    $best setDoNotTouch 1
    dict set touched eco_$name 1
    lassign [centre $best] bx by
    lappend placed [list $name $cell [$best getName] $bx $by $best_distance]
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

set drivers_before {}
foreach {iterm target} $moves {
    set old_net [$iterm getNet]
    dict set touched [$old_net getName] 1
    set old_driver [driver $old_net]
    if {$old_driver ne ""} {
        dict set drivers_before [[$old_driver getInst] getName] 1
    }
    $iterm disconnect
    $iterm connect [dict get $nets $target]
}

# A gate left without load stays in place as a spare: its inputs go to the
# nearest spare tie net and its output is left open
set ties [lmap inst [$block getInsts] {
    expr {[regexp {^spare_\d+_tie$} [$inst getName]] ? $inst : [continue]}
}]
set unloaded {}
foreach name [dict keys $drivers_before] {
    set inst [$block findInst $name]
    set out [output_net $inst]
    if {[llength [inputs $out]] + [llength [$out getBTerms]] > 0} {
        continue
    }
    set best ""
    set best_distance Inf
    foreach tie $ties {
        set d [distance [centre $tie] [centre $inst]]
        if {$d < $best_distance} {
            set best $tie
            set best_distance $d
        }
    }
    set tie_net [output_net $best]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            $tie_net setDoNotTouch 0
            $iterm connect $tie_net
            $tie_net setDoNotTouch 1
        }
    }
    dict set touched [$tie_net getName] 1
    dict set touched [$out getName] 1
    foreach iterm [$out getITerms] {
        $iterm disconnect
    }
    lappend unloaded [list $name [[$inst getMaster] getName] [$best getName]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set length_before 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    incr length_before [wire_length $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The router stops a call once its count of violations no longer falls, and
# a further call goes on from its wires, so it is called until it is clean
proc markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [llength [regexp -all -inline -line {violation type} [read $file]]]
    close $file
    return $count
}

global_route -end_incremental
set calls 0
while 1 {
    file delete -force $work.drc.rpt
    detailed_route -output_drc $work.drc.rpt -verbose 1 -first_nets [dict keys $touched]
    incr calls
    set markers [markers $work.drc.rpt]
    if {$markers == 0 || $calls == 6} {
        break
    }
}

write_db $::env(ECO_DB_OUT)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set length_after 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        incr length_after [wire_length $net]
    }
}
# Rerouted nets: those whose wiring in DEF differs from the start's DEF,
# as the frozen check of the sign-off compares them
proc net_wiring {path} {
    set file [open $path]
    set wiring {}
    set name ""
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^    - (\S+)} $line -> next]} {
            set name $next
            set routed 0
            dict set wiring $name ""
        }
        if {[regexp {^\s+\+ (ROUTED|FIXED|COVER|NOSHIELD)} $line]} {
            set routed 1
        }
        if {$name ne "" && $routed} {
            dict append wiring $name "$line\n"
        }
    }
    close $file
    return $wiring
}

write_def $work.def
set wiring_before [net_wiring $::env(ECO_DEF_IN)]
set wiring_after  [net_wiring $work.def]
set rerouted {}
dict for {name text} $wiring_after {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $text} {
        lappend rerouted $name
    }
}
set others [lmap name $rerouted {expr {[dict exists $touched $name] ? [continue] : $name}}]

set report [open $::env(ECO_REPORT) w]
puts $report "Metal-only ECO of [$block getName]: transfers refused in reset"
puts $report ""
puts $report [format "Nets touched            %6d" [dict size $touched]]
puts $report [format "Nets rerouted           %6d" [llength $rerouted]]
puts $report [format "Rerouted, not touched   %6d" [llength $others]]
puts $report [format "Wire of touched nets    %9.1f um before, %.1f um after, %+.1f um" \
    [expr {double($length_before) / $units}] [expr {double($length_after) / $units}] \
    [expr {double($length_after - $length_before) / $units}]]
puts $report [format "Router DRC markers      %6d after %d calls" $markers $calls]
puts $report [format "Gates left without load %6d" [llength $unloaded]]
puts $report ""
puts $report [format "%-14s %-9s %-12s %9s %9s %9s" Function Cell Spare "x um" "y um" "from um"]
foreach entry $placed {
    lassign $entry name cell spare x y d
    puts $report [format "%-14s %-9s %-12s %9.2f %9.2f %9.1f" $name $cell $spare \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($d) / $units}]]
}
puts $report ""
puts $report [format "%-24s %6s %6s %6s" Spare Before Used Left]
dict for {master count} $kinds {
    set left [llength [dict get $free $master]]
    puts $report [format "%-24s %6d %6d %6d" $master $count [expr {$count - $left}] $left]
}
foreach entry $unloaded {
    lassign $entry name master tie
    puts $report "Without load, now a spare: $name ($master), inputs on $tie"
}
if {[llength $others]} {
    puts $report ""
    puts $report "Rerouted without being touched: [join [lsort $others] { }]"
}
close $report
puts [read [open $::env(ECO_REPORT)]]

if {$markers > 0} {
    error "eco_reset: the router left $markers DRC markers"
}

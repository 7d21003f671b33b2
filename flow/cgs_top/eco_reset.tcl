# ============================================================================
# eco_reset.tcl  Metal-only ECO: transfers refused in reset
# ============================================================================

# The change of eco/0001-reset-refuses-transfers.patch, mapped by hand onto
# the top's spare gates and three gates that the change frees. Every other
# gate keeps its function. The new gates feed the state registers, the
# response's error input, the OR3 that drives hreadyout, the address capture
# inverter and the ingress enable:
#
#   bit0      = refuse | hold & ~(ready & word) | transfer & ~(~bus_rst_n & error)
#   bit1      = old1 | ~bus_rst_n & refuse
#   bit2      = error | ~bus_rst_n & ~refuse & transfer
#   hresp     = old1 & old0 | error | ~bus_rst_n & refuse
#   hreadyout = ~s0 | s1 & s2 | ~bus_rst_n & ~s1 & ~s2
#   capture   = ~s0 | ~bus_rst_n | s1 & s2
#   enable    = ready & top_rst_n & bank_rst_n          every ingress
#
# refuse is state 101 and error 011, s0 to s2 the state bits. hold is
# ~bus_rst_n's complement and state 001, and transfer the AND4 of the bus
# inputs and the capture term, which is the whole next state of bit 0 while
# the bus reset view lasts. old0, old1 and the response's AND-OR are the
# existing next-state gates.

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

# Each of these QN outputs drives a hold buffer to a scan input beside it.
# The spares take the buffer's copy, so that their wires leave the weak QN
# output with its local loads alone.
proc buffered_copy {net} {
    set found {}
    foreach iterm [inputs $net] {
        if {[is_buffer [$iterm getInst]]} {
            lappend found [output_net [$iterm getInst]]
        }
    }
    if {[llength $found] != 1} {
        error "eco_reset: [$net getName] drives [llength $found] buffers"
    }
    return [lindex $found 0]
}
foreach bit {0 1 2} {
    set state_copy($bit) [buffered_copy $state_n($bit)]
}
set bus_reset_copy [buffered_copy $bus_reset_n]

foreach {key register} [list bit0 "$slave.state\[0\]\$_DFF_P_" bit1 "$slave.state\[1\]\$_DFF_P_" \
                            bit2 "$slave.state\[2\]\$_DFF_P_" hresp "$slave.ahb_hresp\$_DFF_P_"] {
    set pin [[instance $register] findITerm D]
    dict set registers $key $pin
    set old($key) [logic_net [$pin getNet]]
}

# The hold buffer ahead of bit 0's D pin and the AND2 of the old error end
# lose their loads to the change. Both sit beside the state registers.
set hold_buffer [[driver [[dict get $registers bit0] getNet]] getInst]
if {![is_buffer $hold_buffer] || [[input_pin $hold_buffer] getNet] ne $old(bit0)} {
    error "eco_reset: no hold buffer between bit 0's logic and its register"
}
set old_error_gate [[driver $old(bit2)] getInst]
if {![regexp {^AND2} [[$old_error_gate getMaster] getName]]} {
    error "eco_reset: the old error end comes from [[$old_error_gate getMaster] getName], not an AND2"
}

# Synthesis and repair left two NOR2 gates of ~bus_rst_n and s2 beside the
# registers. The second one's loads move to the first, which frees it.
set twins {}
foreach iterm [inputs $bus_reset_n] {
    set inst [$iterm getInst]
    if {![regexp {^NOR2} [[$inst getMaster] getName]]} {
        continue
    }
    set others [lmap pin [$inst getITerms] {
        expr {[[$pin getMTerm] getIoType] eq "INPUT" && [$pin getNet] ne $bus_reset_n ? [$pin getNet] : [continue]}
    }]
    if {$others eq [list $state(2)]} {
        lappend twins $inst
    }
}
if {[llength $twins] != 2} {
    error "eco_reset: [llength $twins] NOR2 gates of ~bus_rst_n and s2, where two were built"
}
set twins [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $twins]
lassign $twins twin_kept twin_freed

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
# an inverter. The OR3 keeps ~s0 and takes the new hreadyout terms on its
# other two inputs, and the inverter takes the new capture term.
set ready_port [$block findBTerm ahb_hreadyout]
set chain      [$ready_port getNet]
while 1 {
    set source [driver $chain]
    if {$source eq "" || ![is_buffer [$source getInst]]} {
        break
    }
    set chain [[input_pin [$source getInst]] getNet]
}
set ready_gate [[driver $chain] getInst]
if {![regexp {^OR3} [[$ready_gate getMaster] getName]]} {
    error "eco_reset: hreadyout comes from [[$ready_gate getMaster] getName], not an OR3"
}
set ready_pins [list [pin_on $ready_gate $state(2)] [pin_on $ready_gate $bus_reset_n]]
pin_on $ready_gate $state_n(0)
set capture_pin ""
foreach iterm [inputs $chain] {
    if {[is_inverter [$iterm getInst]]} {
        set capture_pin $iterm
    }
}
if {$capture_pin eq ""} {
    error "eco_reset: no inverter of the capture term on [$chain getName]"
}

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
# A name in the input list is another row's output or a copy made below.
# Each row takes the free spare of its cell nearest its place: beside the
# state registers for the hreadyout, capture, refuse and error decode,
# midway between the bus inputs and the registers for the gates on the
# sampled transfer's path, near the bus inputs for the error term of the
# response, which has time to travel, and beside the ingress enable's
# driver. An AOI21, AOI22 or OAI22 with its inputs in pairs serves as a
# NOR2 or NAND2. hreadyout has one more gate level than in release 1.0, so
# its decode takes the QN outputs themselves and every other long wire
# leaves from a buffer or a copy.
set nets [dict create \
    s0 $state(0) s1 $state(1) s2 $state(2) \
    n0 $state_n(0) n1 $state_n(1) n2 $state_n(2) \
    bus_reset_n $bus_reset_n bank_reset $bank_reset \
    hold_ready_n $hold_ready_n hold $hold transfer $transfer old1 $old(bit1) \
    ingress_enable $ingress_enable \
    n0_copy $state_copy(0) n1_copy $state_copy(1) n2_copy $state_copy(2) \
    bus_reset_n_copy $bus_reset_copy \
    both_high [odb::dbNet_create $block eco_both_high] \
    s1_far [odb::dbNet_create $block eco_s1_far] \
    s2_far [odb::dbNet_create $block eco_s2_far]]

set gates {
    either_high     NAND2x1  state    {A n1 B n2}
    bus_reset       INVx2    state    {A bus_reset_n}
    view_both_low   NOR2x1   state    {A bus_reset B either_high}
    active          AOI22x1  state    {A1 n0_copy A2 n0_copy B1 bus_reset_n_copy B2 bus_reset_n_copy}
    capture         OAI21x1  state    {A1 n1_copy A2 n2_copy B active}
    refuse_low      NAND2x1  state    {A s0 B s2_far}
    refuse          AOI21x1  state    {A1 refuse_low A2 refuse_low B s1_far}
    refuse_n        INVx2    state    {A refuse}
    error_low       OAI22x1  state    {A1 s0 A2 s0 B1 s1_far B2 s1_far}
    error           NOR2x1   state    {A error_low B s2_far}
    bus_reset_far   BUFx2    state    {A bus_reset}
    bit0_transfer   OAI21x1  middle   {A1 bus_reset_far A2 error_n B transfer}
    bit0_hold_n     AOI21x1  middle   {A1 hold_ready_n A2 hold B refuse}
    bit0            NAND2x1  middle   {A bit0_hold_n B bit0_transfer}
    view_not_refuse NOR2x1   middle   {A bus_reset_far B refuse}
    bit2_transfer   OAI22x1  middle   {A1 view_not_refuse A2 view_not_refuse B1 transfer B2 transfer}
    bit2            NAND2x1  middle   {A error_n B bit2_transfer}
    view_refuse     AOI22x1  middle   {A1 bus_reset_far A2 bus_reset_far B1 refuse_n B2 refuse_n}
    bit1_n          NOR2x1   middle   {A old1 B view_refuse}
    bit1            INVx2    middle   {A bit1_n}
    error_n         INVx2    middle   {A error}
    error_next_n    OAI21x1  bus      {A1 bus_reset_far A2 refuse_n B error_n}
    error_next      BUFx2    bus      {A error_next_n}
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
# the response's error input, the OR3's s2 and ~bus_rst_n inputs, the
# capture inverter, and every load of the old ingress enable
set moves [list \
    [dict get $registers bit0] bit0 \
    [dict get $registers bit1] bit1 \
    [dict get $registers bit2] bit2 \
    $response_pin            error_next \
    [lindex $ready_pins 0]   both_high \
    [lindex $ready_pins 1]   view_both_low \
    $capture_pin             capture]
foreach iterm [inputs $ingress_enable] {
    lappend moves $iterm enable
}
dict set nets twin_kept [output_net $twin_kept]
foreach iterm [inputs [output_net $twin_freed]] {
    lappend moves $iterm twin_kept
}

# hreadyout's decode takes ~state[1], ~state[2] and ~bus_rst_n straight
# from the QN outputs, and the other loads of ~state[1] and ~bus_rst_n
# beside the registers move to the hold buffers' copies, which lightens the
# QN outputs on that path
foreach {qn copy} [list $state_n(1) n1_copy $bus_reset_n bus_reset_n_copy] {
    foreach iterm [inputs $qn] {
        set inst [$iterm getInst]
        if {[is_inverter $inst] || [output_net $inst] eq [dict get $nets $copy] || $iterm in $moves} {
            continue
        }
        lappend moves $iterm $copy
    }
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

# ----------------------------------------------------------------------------
# Freed gates
# ----------------------------------------------------------------------------

# The freed AND2 beside the state registers gives s1 & s2 to the OR3, which
# keeps that term of hreadyout beside the registers. The freed hold buffer
# takes s1 to the spares, and the freed NOR2 inverts the copy of ~state[2]
# for them, which keeps their wires off the small inverters of s1 and s2.
set reused {}
foreach {inst sources target} [list $old_error_gate [list $state(1) $state(2)] both_high \
                                  $hold_buffer [list $state(1)] s1_far \
                                  $twin_freed [list $state_copy(2) $state_copy(2)] s2_far] {
    set out [output_net $inst]
    if {[llength [inputs $out]] + [llength [$out getBTerms]] > 0} {
        error "eco_reset: [$inst getName] still has loads"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect [dict get $nets $target]
        } else {
            set source [lindex $sources 0]
            set sources [lrange $sources 1 end]
            $iterm connect $source
            dict set touched [$source getName] 1
        }
    }
    if {[llength $sources]} {
        error "eco_reset: [$inst getName] has fewer inputs than it is given"
    }
    dict set touched eco_$target 1
    lappend reused [list [$inst getName] [[$inst getMaster] getName] $target]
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
puts $report [format "Freed gates reused      %6d" [llength $reused]]
puts $report ""
puts $report [format "%-16s %-9s %-12s %9s %9s %9s" Function Cell Spare "x um" "y um" "from um"]
foreach entry $placed {
    lassign $entry name cell spare x y d
    puts $report [format "%-16s %-9s %-12s %9.2f %9.2f %9.1f" $name $cell $spare \
        [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($d) / $units}]]
}
puts $report ""
puts $report [format "%-24s %6s %6s %6s" Spare Before Used Left]
dict for {master count} $kinds {
    set left [llength [dict get $free $master]]
    puts $report [format "%-24s %6d %6d %6d" $master $count [expr {$count - $left}] $left]
}
foreach entry $reused {
    lassign $entry name master target
    puts $report "Freed and reused: $name ($master) drives $target"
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

# ============================================================================
# eco_used_spares.tcl  Routed top with every AOI21 spare taken
# ============================================================================

# Bad input of the ECO stage: each AOI21x1 spare loses the tie on its A1
# input, as if an earlier change had used it. The stage has to stop for
# want of a spare of that kind.
read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]

set taken 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+$} [$inst getName]] && [[$inst getMaster] getName] eq "AOI21x1_ASAP7_75t_R"} {
        set iterm [$inst findITerm A1]
        set net [$iterm getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
        $inst setDoNotTouch 1
        incr taken
    }
}
if {$taken == 0} {
    error "eco_used_spares: no AOI21x1 spare found"
}
puts "AOI21x1 spares taken: $taken"
write_db $::env(FAULT_DB_OUT)

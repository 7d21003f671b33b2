# ============================================================================
# cts_prepare.tcl  Clock wire values and macro clock pins
# ============================================================================

# The platform's clock wire (51 ohm/um) is a low-metal figure. The trunks run
# on M5 (19 ohm/um), and the tree is sized for that.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins leave the clock net here and are
# joined to the register tree once it is built.
set block      [ord::get_db_block]
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
if {$clock_port eq "NULL"} {
    error "cts_prepare: the design has no port $::env(CLOCK_PORT)"
}

set ::macro_clock_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"

# ============================================================================
# pdn.tcl  Bank power grid with M6 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. M5 straps run across the register
# files, BANK_STRAP_PITCH apart, so that each 8.36 um macro is crossed by
# several pairs. At 5.4 um the rows beside the macros' halos were fed from
# one end only and dropped 1.3% of the supply; at 2.7 um the worst drop is
# 0.6%. The M6 straps are the bank's supply pins, for the top's M7.
define_pdn_grid -name bank -voltage_domains CORE -pins M6

add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width $::env(BANK_STRAP_WIDTH) \
    -spacing $::env(BANK_STRAP_SPACING) -pitch $::env(BANK_STRAP_PITCH) -offset $::env(BANK_STRAP_OFFSET)
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their whole width, and the
# core's M5 straps drop onto them.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid register_files -layers {M4 M5}

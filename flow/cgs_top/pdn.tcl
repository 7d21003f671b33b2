# ============================================================================
# pdn.tcl  Top power grid from cell rails to M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails and spine straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 crosses the banks' M6 supply pins and carries the rows up to M8.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 21.6 -offset 2.0

# Bump straps. VDD bumps sit on a 50 um grid at 25 + 50n um, and VSS bumps
# 25 um further on in both directions. At a pitch of 5 um, four M9 straps of
# each net pass under every 16 um pad. The widths leave the 1 um spacing
# that the deck asks of wide M8 and M9.
add_pdn_stripe -grid top -layer M8 -width 1.5 -pitch 5.0 -offset 2.5 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.5 -pitch 5.0 -offset 2.5 -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Via cuts above M6 are spread to meet the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set gap $::env(TOP_BANK_GAP)
define_pdn_grid -name bank -macro -cells cgs_bank -voltage_domains CORE -halo [list $gap 0 $gap 0]

# The drop analysis draws each bank's current from the middle and the two
# ends of every M6 supply pin. A VDD and a VSS strap stand at each of those
# three places, and a dense M7 mesh over the rest of the bank carries the
# current up to M8. No top signal needs M7 over the banks.
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.1   -pitch 76.0 -offset 0.4    -number_of_straps 1
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.1   -pitch 76.0 -offset 76.358 -number_of_straps 1
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.072 -pitch 76.0 -offset 152.2  -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.8   -pitch 2.688 -offset 0.3
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# ============================================================================
# cgs_top.shift.sdc  Top-level constraints of the shift mode
# ============================================================================

set top_mode shift
source [file join [file dirname [info script]] cgs_top.sdc]

# ============================================================================
# cgs_top.func.sdc  Top-level constraints of the func mode
# ============================================================================

set top_mode func
source [file join [file dirname [info script]] cgs_top.sdc]

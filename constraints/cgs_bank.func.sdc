# ============================================================================
# cgs_bank.func.sdc  Bank functional mode
# ============================================================================

set bank_mode func
source [file join [file dirname [info script]] cgs_bank.sdc]

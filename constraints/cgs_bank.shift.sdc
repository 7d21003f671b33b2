# ============================================================================
# cgs_bank.shift.sdc  Bank scan shift mode
# ============================================================================

set bank_mode shift
source [file join [file dirname [info script]] cgs_bank.sdc]

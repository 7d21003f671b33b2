# ============================================================================
# cgs_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/cgs_top.limits.toml"
design  = "designs/cgs_top.json"

[files]
synth = "build/cgs_top/synth/cgs_top.v"
def   = "build/cgs_top/final/cgs_top.def"
gds   = "build/cgs_top/final/cgs_top.gds"

# Entry SRAM inside every bank
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Hardened bank partition
[[macro]]
name = "cgs_bank"
lef  = "build/cgs_bank/views/cgs_bank.lef"
gds  = "build/cgs_bank/final/cgs_bank.gds"
lib  = { slow = "build/cgs_bank/views/cgs_bank_SS.lib", typical = "build/cgs_bank/views/cgs_bank_TT.lib", fast = "build/cgs_bank/views/cgs_bank_FF.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cgs_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgs_top.shift.sdc"]

# Reset pin
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous to clk and passes the reset synchronizers"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

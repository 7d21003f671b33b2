# ============================================================================
# cgs_bank.toml  Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/cgs_bank.limits.toml"
design  = "designs/cgs_bank.json"

[files]
synth = "build/cgs_bank/synth/cgs_bank.v"
def   = "build/cgs_bank/final.def"
gds   = "build/cgs_bank/final/cgs_bank.gds"

# Entry SRAM, with the project's own simulation model
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Port budgets: each bank port is registered at its pin and keeps 40% of the
# period inside; the derivation by port group stands in the bank's SDC
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.571]
output_ns = [0.0, 0.571]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cgs_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgs_bank.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

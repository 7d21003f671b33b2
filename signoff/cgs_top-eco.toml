# ============================================================================
# cgs_top-eco.toml  Sign-off configuration of the release 1.1 top
# ============================================================================

# The top of release 1.0 with the metal-only ECO of flow/cgs_top/eco_reset.tcl.
# The design description is designs/cgs_top.json with every source and bench
# file taken from the patched copy of the checkout (make eco-design).
include = ["signoff/cgs_top.limits.toml", "signoff/cgs_top.power.toml"]
design  = "build/cgs_top_eco/cgs_top.json"

[files]
synth = "build/cgs_top_eco/synth/cgs_top.v"
def   = "build/cgs_top_eco/final/cgs_top.def"
gds   = "build/cgs_top_eco/final/cgs_top.gds"

# Entry SRAM inside every bank
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Hardened bank partition, unchanged from release 1.0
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
hold   = { scan_en = 0, "u_bank*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Ports that the logic leaves alone
[[allow]]
what   = "constant_output"
names  = ["gnt*_data[3]", "gnt*_data[4]", "gnt*_data[5]"]
reason = "bits 5:3 of a grant's port field carry the number of the bank behind that output, a constant"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave ignores burst type and protection, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes ahb_haddr[7:2] only, and supports 32-bit word accesses alone"

# Metal-only change of the routed top of release 1.0. The ECO changes
# wires and vias from M1, where the router reaches the cells' pins, to M7,
# the top signal layer, with the vias V1 to V6 between them. The layers
# above, which carry the grid alone, are held.
[frozen]
start  = "build/cgs_top/final/cgs_top.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "the ECO rewires spare gates and reroutes the nets it touches on M1 to M7, and the router moves some neighbouring wires"

# No cell added, removed, resized or moved, and no more nets rerouted than
# the ECO stage reports in build/cgs_top_eco/eco.rpt
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 183

# The frozen RTL of release 1.0 fails the patched reset test
[[fault]]
patch = "tests/faults/frozen_reset.patch"
fails = "bench:run/test=reset,seed=7"

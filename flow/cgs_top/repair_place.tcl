# ============================================================================
# repair_place.tcl  Setup repair on placement parasitics
# ============================================================================

# Each event input's skid buffer loads about 200 flops from one enable, and
# design repair alone leaves those trees short of the input budget. Setup
# is repaired here, ahead of legalization. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

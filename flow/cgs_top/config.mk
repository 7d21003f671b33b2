# ============================================================================
# config.mk  Layout settings of the cgs_top level
# ============================================================================

TOP_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW  := $(abspath $(TOP_FLOW)/../common)
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
BANK_VIEWS   ?= $(PROJECT_ROOT)/build/cgs_bank/views
BANK_GDS     ?= $(PROJECT_ROOT)/build/cgs_bank/final/cgs_bank.gds

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = cgs_top
export DESIGN_NICKNAME = cgs_top
export SDC_FILE        = $(PROJECT_ROOT)/constraints/cgs_top.sdc

export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(BANK_VIEWS)/cgs_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/cgs_bank_SS.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/cgs_bank_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/cgs_bank_FF.lib

# The platform sets this list after reading this file, so it is overridden.
# DFFHQx4 has no scan twin, and only the scan swap places scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG*DC*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Spine. At its foot the spine carries about 830 vertical wires: the event
# bus (8 x 33), the valids (8 x 8), the event credits (8 x 8), the bank
# grants with their delivery returns (8 x 27), configuration and tick (67),
# the counters and init_done (8 x 10), scan (8 x 8) and reset. M5 and M7
# give 20.8 + 15.6 = 36.5 vertical tracks per um. Holding the buses to 35%
# of them leaves the rest to the spine's own logic and the straps, so the
# spine is 830 / (0.35 x 36.5) = 65 um, or 1,200 sites (64.8 um).
#
# Rows. The south band holds the input and output registers and the merge
# in 36 um (134 rows, 36.18 um). A channel between two banks of a column
# holds no cells and needs 10 um for the grid and the bank edges (38 rows,
# 10.26 um). The edge margin is 2.16 um (8 rows).
#
# With the bank at 153.36 x 95.04 um the die is
#   width  2 x (2.16 + 153.36) + 64.8            = 375.84 um
#   height 36.18 + 4 x 95.04 + 3 x 10.26 + 2.16  = 449.28 um
# and it follows the bank outline of BANK_VIEWS. The banks snap to the M4
# and M6 tracks (0.192 um), which moves them by up to 0.1 um.
export TOP_SPINE          = 64.8
export TOP_SOUTH_BAND     = 36.18
export TOP_CHANNEL        = 10.26
export TOP_MARGIN         = 2.16

# PVT monitor keep-out, from 70 to 10 um west of the centre line, 30 um high
export TOP_KEEPOUT_WEST   = 70
export TOP_KEEPOUT_EAST   = 10
export TOP_KEEPOUT_HEIGHT = 30

export DIE_AREA := $(shell python3 $(TOP_FLOW)/outline.py $(BANK_VIEWS)/cgs_bank.lef \
                     --spine $(TOP_SPINE) --south-band $(TOP_SOUTH_BAND) \
                     --channel $(TOP_CHANNEL) --margin $(TOP_MARGIN))
export CORE_AREA = $(DIE_AREA)

# Cells of the spine sit right at the bank pins, so the banks get no halo.
# Rows and rails stop 8 sites short of a bank's edge.
export MACRO_PLACE_HALO    = 0 0
export TOP_BANK_GAP        = 0.432
export MACRO_ROWS_HALO_X   = 0
export MACRO_ROWS_HALO_Y   = 0

export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/pins.tcl

# Pins keep 1.5 um from the keep-out, which its routing obstruction passes
# by 1 um, and from the corners and the bank row
export TOP_PIN_CLEARANCE   = 1.5
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL               = $(TOP_FLOW)/repair_place.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_FLOW)/report_place.tcl

# Spare groups of 12 gates and a tie over the spine and the south band,
# about 1% of the top's 28,000 cells
export PRE_RESIZE_TCL                = $(COMMON_FLOW)/spare_cells.tcl
export SPARE_GROUPS                  = 23
export CLOCK_PORT                    = clk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built. The flow's repair after the tree is skipped,
# and the hook reads the constraints again and repairs then. SDC_FILE is no
# longer set at that stage.
export LAYOUT_SDC_FILE        = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export STAGE_REPORT_TCL       = $(TOP_FLOW)/report_stage.tcl

# The trunk buffers and the taps' trees
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Flat timing counts port delays from the mean clock arrival over the banks'
# registers too, which lies up to 15 ps from the top's own mean, so hold at
# the input ports is repaired with that much more margin. Hold repair pads
# at the register's D pin, where the padding also delays the long valid and
# reserved-bit paths of the same register, and it may take their setup
# slack down to the setup margin. That margin is therefore held at 30 ps,
# which routing and extraction move by up to 20 ps.
export SETUP_SLACK_MARGIN     = 30
export HOLD_SLACK_MARGIN      = 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7, clocks from M4. M8 and M9 carry the grid alone.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/grt_report.tcl

# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair on the routed database against the extracted parasitics. The stage
# passes the database on unchanged where both margins are met. Routing and
# extraction take up to 13 ps of the tree stage's hold margin, and flat
# timing reads an input port's hold up to 20 ps worse than the top's own
# view (ahb_hwdata[20] to its WEIGHTS register: +17.3 ps at FF in the top's
# view, -1.9 ps flat), so hold is repaired again to 25 ps here.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 25

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The bank's register files have no layout of their own.
export ADDITIONAL_GDS        = $(BANK_GDS)
export GDS_ALLOW_EMPTY       = fakeregfile.*
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

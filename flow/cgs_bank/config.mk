# ============================================================================
# config.mk  Layout settings of the bank partition
# ============================================================================

BANK_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW  := $(abspath $(BANK_FLOW)/../common)
PROJECT_ROOT := $(abspath $(BANK_FLOW)/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = cgs_bank
export DESIGN_NICKNAME = cgs_bank
export SDC_FILE        = $(PROJECT_ROOT)/constraints/cgs_bank.sdc

export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# The register file has a typical view only, so both corners read it.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after reading this file, so it is overridden.
# DFFHQx4 has no scan twin, and only the scan swap places scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG*DC*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export BANK_UTILIZATION    = 70
export BANK_CORE_HEIGHT    = 95
# Outline frozen with the RTL of release 1.0 (specification, section
# "Floorplan and RTL Freeze"); later RTL is laid out in it
export BANK_CORE_WIDTH     = 153.36
export BANK_PIN_BAND       = 22
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export BANK_STRAP_WIDTH    = 0.12
export BANK_STRAP_SPACING  = 0.072
export BANK_STRAP_PITCH    = 2.7
export BANK_STRAP_OFFSET   = 0.300

export PRE_FLOORPLAN_TCL   = $(COMMON_FLOW)/core_size.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macro_place.tcl
export TAPCELL_TCL         = $(COMMON_FLOW)/tapcell.tcl
export PDN_TCL             = $(BANK_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(BANK_FLOW)/pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SCAN_CHAINS                   = 4
export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_FLOW)/report_place.tcl

# Spare groups of 12 gates and a tie, about 1% of the bank's 38,000 cells
export PRE_RESIZE_TCL                = $(COMMON_FLOW)/spare_cells.tcl
export SPARE_GROUPS                  = 32

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The flow's own repair after the tree would time the ports against an ideal
# clock. The hook reads the constraints again once the tree is built, and
# repairs then. SDC_FILE is no longer set at that stage.
export CLOCK_PORT             = clk
export LAYOUT_SDC_FILE        = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(COMMON_FLOW)/cts_repair.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export POST_GLOBAL_ROUTE_TCL  = $(COMMON_FLOW)/grt_report.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Fillers close every row after routing, each gap with fillers of its
# threshold implant. The decap cells are left out because their M1
# obstructions would land on wires already routed.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair on the routed database against the extracted parasitics. The stage
# passes the database on unchanged where both margins are met.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/final_report.tcl

# =============================================================================
# config.mk  Flow settings of the top level
# =============================================================================

export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS    := $(PROJECT_ROOT)/flow/scripts
export SLICE_VIEWS     ?= $(PROJECT_ROOT)/build/flow/ptw_slice/views

export PLATFORM        = asap7
export DESIGN_NAME     = korat_ptw
export DESIGN_NICKNAME = korat_ptw

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/korat_ptw.func.sdc
export FLOW_SCAN_FREE  = 1

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The slice enters by the abstract and slow view of its placed layout.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SLICE_VIEWS)/ptw_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SLICE_VIEWS)/ptw_slice_slow.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The top's own area follows from its placement on the full RTL (38,200
# cells from synthesis, 44,800 placed):
#   cells with scan flops, repair buffers and 3% spares   7,228 um2
#   taps                                                     69 um2
#   two hold buffers per SRAM input (601 inputs)             88 um2
#   LLB SRAMs (two 64x256, one 128x64)                    3,473 um2
# 10,858 um2 at 56% needs 19,389 um2 of core outside the slices. The core
# is four slices of 189.972 x 47.52 um with three 2.16 um channels and a
# 1.08 um margin at each end, 198.72 um tall (736 rows). The channels and
# margins beside the slices hold 1,641 um2 without rows, so the column is
# 89.316 um wide (1,654 sites) and the core 279.288 um, inset by 1.08 um.
# The die is then 281.45 by 200.88 um, 1.40:1.
export TOP_COLUMN_WIDTH = 89.316
export TOP_SOUTH_BAND   = 23.76
export DIE_AREA        = 0 0 281.448 200.88
export CORE_AREA       = 1.08 1.08 280.368 199.80

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL           = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL               = $(FLOW_SCRIPTS)/top_pdn.tcl
export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_report_place.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Eight clk chains and one pclk chain follow the slices' sixteen
export SCAN_GROUPS           = clk 16 8 pclk 24 1
export SPARE_PITCH_LIMIT     = 25
# Repair after the spares are placed adds about 3% of cell area, so the
# groups are sized for 3.3% to keep 3% at the end.
export SPARE_SHARE           = 0.033

# =============================================================================
# config.mk  Flow settings of the slice partition
# =============================================================================

export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS    := $(PROJECT_ROOT)/flow/scripts

export PLATFORM        = asap7
export DESIGN_NAME     = ptw_slice
export DESIGN_NICKNAME = ptw_slice

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/ptw_slice.func.sdc
export FLOW_SCAN_FREE  = 1

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT comes first, so flops, taps, ties and clock buffers are RVT. LVT and
# SLVT stay open to the repair steps, whose SLVT share is measured.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline follows from the first placement of the full slice at 56%
# utilization (cells, spares, taps and SRAMs over the core):
#   cells with spares and repair buffers  2,106 um2
#   taps                                     45 um2
#   two hold buffers per SRAM input          64 um2
#   six SRAMs                             2,167 um2
# 4,382 um2 / 0.56 = 7,825 um2 of core. The core keeps the planned 45.36 um
# height (168 rows), so it is 172.53 um wide (3,195 sites), inset by 1.08 um.
export DIE_AREA        = 0 0 174.69 47.52
export CORE_AREA       = 1.08 1.08 173.61 46.44

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_SCRIPTS)/slice_macros.tcl
export TAPCELL_TCL           = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL               = $(FLOW_SCRIPTS)/slice_pdn.tcl
export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/slice_pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/report_place.tcl

export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

export SCAN_GROUPS           = clk 0 4
export SPARE_PITCH_LIMIT     = 25
export SPARE_SHARE           = 0.03
export HIT_VECTOR_PATTERN    = *hit_vec*

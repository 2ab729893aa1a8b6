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

# The flow drops SDC_FILE after placement, and the hook after the tree reads
# the constraints again under this name.
export TIMING_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT comes first, so flops, taps, ties and clock buffers are RVT. LVT and
# SLVT stay open to the repair steps, whose SLVT share is measured.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Every repair sees setup at SS and hold at SS and FF. The SRAM has a typical
# view only, which both corners load.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline is sized from the last routed slice, with 24 ULC entries, so
# that the final layout (cells, spares, taps and SRAMs over the core) is at
# 56%:
#   cells with spares, tree and repair buffers  2,727 um2
#   taps                                           45 um2
#   six SRAMs                                   2,167 um2
# 4,939 um2 / 0.56 = 8,820 um2 of core. The core is 47.52 um tall (176 rows),
# so that four slices stack with the top near 1.3:1, and 186.246 um wide
# (3,449 sites), 8,850 um2 or 55.8%, inset by 1.08 um. The die is 188.406 by
# 49.68 um (9,360 um2). Placement reads about 53.0% with taps, and the tree,
# hold and repair buffers add 225 to 260 um2 after it.
export DIE_AREA        = 0 0 188.406 49.68
export CORE_AREA       = 1.08 1.08 187.326 48.6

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

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# One tree from clk, with the SRAMs hung on its leaves afterwards. The skew
# limit keeps the tree builder from spending skew on timing, and the port
# registers within 30 ps of the mean arrival. Repair after the tree can stop
# on nets that carry a non-default rule (ODB-0445), so the tree gets none.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/slice_cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/slice_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                  -root_buf BUFx12_ASAP7_75t_R \
                  -max_skew 25 \
                  -apply_ndr none

# Hold repair aims 10 ps past zero. Extracted wires read about 4 ps worse
# than the global route, and flat timing at the top reads a block's hold
# 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/slice_grt_post.tcl
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_SCRIPTS)/slice_route_pre.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/slice_route_post.tcl

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/slice_final_report.tcl

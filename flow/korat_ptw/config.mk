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

# The flow drops SDC_FILE after placement, and the hook after the tree reads
# the constraints again under this name.
export TIMING_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The slice enters by its abstract and timing views, and its GDS joins
# the top's at the merge. Placement reads the placed slice's views, and the
# clock tree and later stages the routed slice's, which the make include
# passes as SLICE_VIEWS. Both abstracts must be the same.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SLICE_VIEWS)/ptw_slice.lef
export ADDITIONAL_GDS  = $(SLICE_VIEWS)/ptw_slice.gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SLICE_VIEWS)/ptw_slice_slow.lib

# Every repair sees setup at SS and hold at SS and FF. The SRAMs have a
# typical view only, which both corners load, and each corner takes the
# slice view written in a session of its own.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SLICE_VIEWS)/ptw_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SLICE_VIEWS)/ptw_slice_fast.lib

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The top's own area is taken from its routed layout at A0 (50,971 cells):
#   cells with scan flops, tree, repair, hold buffers and spares  7,819 um2
#   taps                                                              81 um2
#   LLB SRAMs (two 64x256, one 128x64)                             3,473 um2
# 11,373 um2 at 56% needs 20,310 um2 of core outside the slices. Four slices
# of 188.406 x 49.68 um stand on the 2.16 um grid from y = 2.16 um with 2.16
# um channels, and a 4.32 um margin is left above the last one, so the core
# is 210.6 um tall (780 rows). A die 1.3 times as wide as it is tall makes the
# core 274.428 um wide (5,082 sites), which leaves the column 86.022 um. The
# core outside the slices is then 20,355 um2 (55.9%), and the die 276.588 by
# 212.76 um (58,847 um2, 1.300:1).
export TOP_COLUMN_WIDTH = 86.022
export TOP_SOUTH_BAND   = 23.76
export DIE_AREA        = 0 0 276.588 212.76
export CORE_AREA       = 1.08 1.08 275.508 211.68

# Clock trunks keep to M5 and above, where the column has the most room
# beside the SRAMs' M4 pins. Nets into register pins route as signals.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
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

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# One clk tree for the top's registers and the slices, with the LLB SRAMs
# hung on its leaves afterwards, and a small pclk tree. The tree builder
# takes each slice's internal insertion delay from its view, so the slice
# pins are clocked early by that much. The skew limit keeps it from spending
# skew on timing. Repair after the tree can stop on nets that carry a
# non-default rule (ODB-0445), so the tree gets none.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                  -root_buf BUFx12_ASAP7_75t_R \
                  -max_skew 25 \
                  -apply_ndr none

# Hold repair aims 10 ps past zero, because extracted wires read a few ps
# worse than the global route.
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The hook after global route repairs in place of the flow's own step.
export SKIP_INCREMENTAL_REPAIR = 1

# Routed by slack, global route kept one track of overflow in the MST's
# compare logic even at the lower layer adjustments of the hook before it.
# Routed without timing it has none, for 0.2% more wire.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -critical_nets_percentage 0 -verbose

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/top_grt_post.tcl
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_SCRIPTS)/top_route_pre.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/top_route_post.tcl

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/top_final_report.tcl

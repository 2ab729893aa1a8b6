# =============================================================================
# config.mk  Flow settings of the top level, B0
# =============================================================================

include $(dir $(DESIGN_CONFIG))/../korat_ptw/config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/korat_ptw_b0.func.sdc
export TIMING_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Slices of 189.216 x 47.79 um stand on a 51.84 um pitch from y = 2.16 um,
# so every origin is on the 2.16 um grid. Three pitches, one slice and
# 7.56 um of margins make the die 210.87 um tall (core 773 rows). Without
# its hold chains the top's own content is about 11,030 um2, which fills
# only 53.6% of the area beside the slices at 1.30:1. At 1.28:1 the die is
# 269.892 um wide (56,912 um2), the core 267.732 um (4,958 sites), the
# column 78.516 um, and the 19,708 um2 beside the slices hold that content
# at 56%.
export TOP_COLUMN_WIDTH = 78.516
export SLICE_PITCH      = 51.84
export DIE_AREA        = 0 0 269.892 210.87
export CORE_AREA       = 1.08 1.08 268.812 209.79

# The M7 straps follow the slices' center line
export PDN_TCL         = $(FLOW_SCRIPTS)/top_pdn_1ghz.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# SLVT buffers take about a third off the insertion delay, and with it the
# OCV that every hold and setup check between two branches carries.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
                  -root_buf BUFx12_ASAP7_75t_SL \
                  -max_skew 25 \
                  -apply_ndr none

# Scan chains are stitched again by leaf arrival once the tree is built
export POST_CTS_TCL       = $(FLOW_SCRIPTS)/cts_post_1ghz.tcl
export SRAM_CLOCK_BUFFER  = BUFx12_ASAP7_75t_SL
export SRAM_CLOCK_LEVELS  = 1
export SLICE_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL

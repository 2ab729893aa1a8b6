# =============================================================================
# config.mk  Flow settings of the top level, 1.0 GHz grade
# =============================================================================

include $(dir $(DESIGN_CONFIG))/../korat_ptw/config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/korat_ptw_1ghz.func.sdc
export TIMING_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The top's own cells, taps and SRAMs take about 11,150 um2 without most of
# their hold chains (grade layout with release 1.0's outline: 54.8%). Four
# slices of 184.842 x 48.87 um with 2.16 um channels and the 4.32 um margin
# make a core 207.36 um tall (768 rows). At 1.3:1 the die is 272.376 by
# 209.52 um (57,068 um2), the core 270.216 um wide (5,004 sites) and the
# column 85.374 um, which leaves 19,899 um2 of core beside the slices (56.0%).
export TOP_COLUMN_WIDTH = 85.374
export DIE_AREA        = 0 0 272.376 209.52
export CORE_AREA       = 1.08 1.08 271.296 208.44

# The M7 straps follow the grade's slice center line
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
export POST_CTS_TCL      = $(FLOW_SCRIPTS)/cts_post_1ghz.tcl
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
export SRAM_CLOCK_LEVELS = 1
export SLICE_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL

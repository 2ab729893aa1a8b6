# =============================================================================
# config.mk  Flow settings of the slice, 1.0 GHz grade
# =============================================================================

include $(dir $(DESIGN_CONFIG))/../ptw_slice/config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/ptw_slice_1ghz.func.sdc
export TIMING_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# With its hold chains gone the slice needs about 4,780 um2 of cells, taps
# and SRAMs (grade layout with release 1.0's outline: 54.0%). At 56% that is
# 8,534 um2 of core, 173 rows (46.71 um) by 182.682 um (3,383 sites), so that
# four slices stack beside a top column at 56% and 1.3:1. The die is
# 184.842 by 48.87 um (9,033 um2).
export DIE_AREA        = 0 0 184.842 48.87
export CORE_AREA       = 1.08 1.08 183.762 47.79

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

# =============================================================================
# config.mk  Flow settings of the slice, B0
# =============================================================================

include $(dir $(DESIGN_CONFIG))/../ptw_slice/config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/ptw_slice_b0.func.sdc
export TIMING_SDC_FILE = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The top reaches its die-area goal at 1.30:1 only with slices at most
# 47.79 um (177 rows) tall on a 51.84 um pitch. The slice's cells, taps and
# SRAMs take about 4,780 um2 with their hold chains gone, so at 56% the core
# is 169 rows (45.63 um) by 187.056 um (3,464 sites). The die is 189.216 by
# 47.79 um (9,043 um2).
export DIE_AREA        = 0 0 189.216 47.79
export CORE_AREA       = 1.08 1.08 188.136 46.71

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

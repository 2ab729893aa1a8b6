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
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_R

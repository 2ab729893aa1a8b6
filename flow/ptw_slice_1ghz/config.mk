# =============================================================================
# config.mk  Flow settings of the slice, 1.0 GHz grade
# =============================================================================

include $(dir $(DESIGN_CONFIG))/../ptw_slice/config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/ptw_slice_1ghz.func.sdc
export TIMING_SDC_FILE = $(SDC_FILE)


# =============================================================================
# config.mk  Flow settings of the top level, 1.0 GHz grade
# =============================================================================

include $(dir $(DESIGN_CONFIG))/../korat_ptw/config.mk

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/korat_ptw_1ghz.func.sdc
export TIMING_SDC_FILE = $(SDC_FILE)


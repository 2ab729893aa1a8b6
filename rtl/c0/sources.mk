# =============================================================================
# sources.mk  C0's own copies of the modules it changes
# =============================================================================
# C0 takes B0's selection of modules, with its own copies on top: the array
# wrapper for the register-file macro, and the two modules that connect the
# wrapper's scan enable.

include $(PROJECT_ROOT)/rtl/b0/sources.mk

C0_MODULES = ptw_sram_128x64 ptw_pde_cache ptw_llb

c0_source = $(if $(filter $(C0_MODULES),$(basename $(notdir $(1)))),rtl/c0/$(notdir $(1)),$(1))

SLICE_RTL := $(foreach file,$(SLICE_RTL),$(call c0_source,$(file)))
TOP_RTL   := $(foreach file,$(TOP_RTL),$(call c0_source,$(file)))

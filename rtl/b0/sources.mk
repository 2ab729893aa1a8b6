# =============================================================================
# sources.mk  B0's own copies of the modules it changes
# =============================================================================

B0_MODULES = ptw_pde_cache ptw_core_port ptw_mst ptw_llb ptw_completion

b0_source = $(if $(filter $(B0_MODULES:%=rtl/%.sv),$(1)),rtl/b0/$(notdir $(1)),$(1))

SLICE_RTL := $(foreach file,$(SLICE_RTL),$(call b0_source,$(file)))
TOP_RTL   := $(foreach file,$(TOP_RTL),$(call b0_source,$(file)))

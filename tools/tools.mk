# =============================================================================
# tools.mk  Synthesis, layout and equivalence targets
# =============================================================================
# Each stage is redone when the content of its inputs changes. A stage's
# .sum file holds the checksums of its inputs and is rewritten only when they
# differ, so dates alone never start a stage.

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck
THREADS      ?= 8

# Speed grade or revision: empty for release 1.0, or a name (1ghz, b0, c0) that
# its settings, constraints and build folders carry
GRADE        ?=
GRADE_TAG     = $(if $(GRADE),_$(GRADE))
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow$(GRADE_TAG)

export FLOW_HOME

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
SLICE_RTL = \
  rtl/ptw_pkg.sv \
  rtl/ptw_clock_gate.sv \
  rtl/ptw_sram_128x64.sv \
  rtl/ptw_slice_skid.sv \
  rtl/ptw_slice_replay.sv \
  rtl/ptw_slice_maint.sv \
  rtl/ptw_ulc_entry.sv \
  rtl/ptw_ulc.sv \
  rtl/ptw_walker.sv \
  rtl/ptw_pde_cache.sv \
  rtl/ptw_slice.sv

TOP_RTL = \
  rtl/ptw_pkg.sv \
  rtl/ptw_clock_gate.sv \
  rtl/ptw_sync2.sv \
  rtl/ptw_reset_sync.sv \
  rtl/ptw_sram_128x64.sv \
  rtl/ptw_sram_64x256.sv \
  rtl/ptw_fifo2.sv \
  rtl/ptw_core_port.sv \
  rtl/ptw_mst_arbiter.sv \
  rtl/ptw_mst.sv \
  rtl/ptw_inv_seq.sv \
  rtl/ptw_leaf_check.sv \
  rtl/ptw_llb.sv \
  rtl/ptw_memq.sv \
  rtl/ptw_completion.sv \
  rtl/ptw_backend.sv \
  rtl/ptw_regs.sv \
  rtl/korat_ptw.sv

# A revision lists its own copies of the modules that it changes, which take
# the place of release 1.0's in every list
ifneq ($(GRADE),)
-include $(PROJECT_ROOT)/rtl/$(GRADE)/sources.mk
endif

# The A1 changes' configurations of release 1.0 and of a grade, or of B0
# and C0
A1_TAG       = $(if $(filter b0,$(GRADE)),_b1,$(if $(filter c0,$(GRADE)),_c1,$(GRADE_TAG)_a1))

DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# The 128x64 arrays' macro: the SRAM up to B0, the register file in C0
ARRAY_MACRO  = $(if $(filter c0,$(GRADE)),fakeregfile_128x64,fakeram7_128x64)
export ARRAY_MACRO

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# $(1): files whose content counts, $(2): variables whose values count
define content_stamp
	@mkdir -p $(dir $@)
	@cd $(PROJECT_ROOT) && sha256sum $(1) > $@.new
	@$(foreach name,$(2),echo '$(name)=$($(name))' >> $@.new;)
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Layout runs
# -----------------------------------------------------------------------------
# $(1): level, $(2): netlist
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)$(GRADE_TAG)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(2) \
  VERILOG_FILES=$(2) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'

# Stage databases as DEF, for open tools that can't read the router's .odb
# $(1): level, $(2): stage names
write_defs = for stage in $(2); do \
  STAGE_ODB=$(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/$$stage.odb \
  $(LAYPNR) -exit -no_init -threads $(THREADS) $(PROJECT_ROOT)/tools/write_def.tcl \
  > $(FLOW_BUILD)/$(1)/orfs/logs/asap7/$(1)/base/$$stage.def.log 2>&1 || exit 1; done

# =============================================================================
# Slice
# =============================================================================
SLICE_DIR     = $(FLOW_BUILD)/ptw_slice
SLICE_NETLIST = $(SLICE_DIR)/synth/ptw_slice.v
SLICE_SDC     = constraints/ptw_slice$(GRADE_TAG).func.sdc
SLICE_CONFIG  = flow/ptw_slice$(GRADE_TAG)/config.mk

.PHONY: synth-slice place-slice eqcheck-slice
synth-slice: $(SLICE_NETLIST)
place-slice: $(SLICE_DIR)/place.done

$(SLICE_DIR)/synth.sum: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,SLICE_RTL)

$(SLICE_NETLIST): $(SLICE_DIR)/synth.sum
	cd $(PROJECT_ROOT) && $(GATESYN) tools/synth.tcl ptw_slice $(SLICE_DIR)/synth $(SLICE_SDC) \
	  $(SLICE_RTL) > $(SLICE_DIR)/synth.log 2>&1 || (tail -30 $(SLICE_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-046" $(SLICE_DIR)/synth.log

SLICE_FLOORPLAN = \
  $(SLICE_CONFIG) \
  flow/scripts/scan_swap.tcl \
  flow/scripts/slice_macros.tcl \
  flow/scripts/taps.tcl \
  flow/scripts/slice_pdn.tcl

SLICE_PLACE = \
  $(SLICE_CONFIG) \
  flow/scripts/slice_pins.tcl \
  flow/scripts/post_global_place.tcl \
  flow/scripts/spares.tcl \
  flow/scripts/scan_stitch.tcl \
  flow/scripts/report_place.tcl

$(SLICE_DIR)/floorplan.sum: $(SLICE_NETLIST) FORCE
	$(call content_stamp,$(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOORPLAN),DONT_USE)

$(SLICE_DIR)/floorplan.done: $(SLICE_DIR)/floorplan.sum
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) clean_synth clean_floorplan
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) do-yosys do-1_synth do-floorplan
	$(call write_defs,ptw_slice,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn)
	touch $@

$(SLICE_DIR)/place.sum: $(SLICE_DIR)/floorplan.done FORCE
	$(call content_stamp,$(SLICE_DIR)/floorplan.sum $(SLICE_PLACE),)

$(SLICE_DIR)/place.done: $(SLICE_DIR)/place.sum
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) clean_place
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) do-place
	$(call write_defs,ptw_slice,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp)
	@cat $(SLICE_DIR)/orfs/reports/asap7/ptw_slice/base/place_summary.txt
	cd $(PROJECT_ROOT) && python3 scripts/check_floorplan.py ptw_slice$(GRADE_TAG) \
	  $(SLICE_DIR)/orfs/results/asap7/ptw_slice/base/3_5_place_dp.def
	touch $@

$(SLICE_DIR)/eqcheck.sum: $(SLICE_DIR)/place.done FORCE
	$(call content_stamp,$(SLICE_DIR)/place.sum tools/eqcheck.sh tools/write_netlist.tcl,)

eqcheck-slice: $(SLICE_DIR)/eqcheck.done

$(SLICE_DIR)/eqcheck.done: $(SLICE_DIR)/eqcheck.sum
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) LAYPNR=$(LAYPNR) THREADS=$(THREADS) \
	  tools/eqcheck.sh ptw_slice $(SLICE_DIR)/orfs/results/asap7/ptw_slice/base/3_place.odb \
	  $(SLICE_DIR)/synth/stages $(SLICE_DIR)/eqcheck $(SLICE_RTL)
	touch $@

# -----------------------------------------------------------------------------
# Slice abstract and timing views
# -----------------------------------------------------------------------------
# One session a corner. The SDC is read without driving cells and with the
# scan enable free, so that the views keep its arcs.
SLICE_VIEWS = $(SLICE_DIR)/views

.PHONY: views-slice
views-slice: $(SLICE_VIEWS)/views.done

$(SLICE_VIEWS)/views.sum: $(SLICE_DIR)/place.done FORCE
	$(call content_stamp,$(SLICE_DIR)/place.sum flow/scripts/write_views.tcl,)

$(SLICE_VIEWS)/views.done: $(SLICE_VIEWS)/views.sum
	for corner in slow typical fast; do \
	  cd $(PROJECT_ROOT) && VIEW_CORNER=$$corner VIEW_MACROS=$(ARRAY_MACRO) VIEW_DIR=$(SLICE_VIEWS) \
	  VIEW_ODB=$(SLICE_DIR)/orfs/results/asap7/ptw_slice/base/3_place.odb VIEW_SDC=$(SLICE_SDC) \
	  VIEW_NO_DRIVER=1 FLOW_SCAN_FREE=1 \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/write_views.tcl \
	  > $(SLICE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	touch $@

include $(PROJECT_ROOT)/tools/top.mk

include $(PROJECT_ROOT)/tools/slice.mk
include $(PROJECT_ROOT)/tools/eco.mk

# A grade's own sources and hook scripts join the stages' input lists
ifneq ($(GRADE),)
include $(PROJECT_ROOT)/flow/ptw_slice$(GRADE_TAG)/stages.mk
include $(PROJECT_ROOT)/flow/korat_ptw$(GRADE_TAG)/stages.mk
endif

# =============================================================================
# Mutant proofs
# =============================================================================
# Each patch turns the slice RTL into a mutant that the benches do not catch.
# The proof shows, with scan_en held at 0, that the mutant's netlist is the
# mutant and that it equals the RTL, so that no functional test can catch it.
MUTANT_PROOFS = survivor29

.PHONY: mutant-proofs
mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS),mutant-proof-$(mutant))

mutant-proof-%:
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) THREADS=$(THREADS) \
	  tools/mutant_proof.sh ptw_slice $(SLICE_SDC) tests/cases/mutant_proof/$*.patch \
	  $(FLOW_BUILD)/mutant_proof/$* $(SLICE_RTL)

# =============================================================================
# Bench cases
# =============================================================================
# The testbenches on the RTL and on the bad inputs of tests/cases, in the
# simulator from a zero start. A bad input's target is expected to fail.
.PHONY: bench-case-top bench-case-slice bench-case-shootdown-early \
  bench-case-survivor7-top bench-case-survivor7-slice

bench-case-top:
	tools/bench_case.sh top tools/bench_top.f korat_ptw_tb +test=reset_clk

bench-case-slice:
	tools/bench_case.sh slice tools/bench_slice.f ptw_slice_tb +test=reset

bench-case-shootdown-early:
	tools/bench_case.sh shootdown_early tests/cases/shootdown_early/korat_ptw_tb.f korat_ptw_tb +test=reset_clk

bench-case-survivor7-top:
	tools/bench_case.sh survivor7_top tests/cases/survivor7_every_slice/korat_ptw_tb.f korat_ptw_tb +test=reset_clk

bench-case-survivor7-slice:
	tools/bench_case.sh survivor7_slice tests/cases/survivor7_every_slice/ptw_slice_tb.f ptw_slice_tb +test=reset

# =============================================================================
# Targets for continuous integration
# =============================================================================
# Slice through placement and its equivalence check, top through placement,
# and the mutant proofs
FLOW_CI_TARGETS = place-slice eqcheck-slice place-top mutant-proofs

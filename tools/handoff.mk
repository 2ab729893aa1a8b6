# =============================================================================
# handoff.mk  Hand-off views of both levels, A0 and A1
# =============================================================================
# The views are taken from the final folders as they stand, and no flow
# stage is started from here. A missing or empty input fails the target, so
# a revision whose layout has not been finished stops the hand-off.

HANDOFF_DIR     ?= $(PROJECT_ROOT)/build/handoff$(GRADE_TAG)
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift

# -----------------------------------------------------------------------------
# Inputs of each revision
# -----------------------------------------------------------------------------
HANDOFF_FINAL_a0_ptw_slice = $(SLICE_DIR)/final
HANDOFF_FINAL_a1_ptw_slice = $(SLICE_DIR)/a1/final
HANDOFF_FINAL_a0_korat_ptw = $(TOP_DIR)/final
HANDOFF_FINAL_a1_korat_ptw = $(TOP_DIR)/a1/final

HANDOFF_ODB_a0_ptw_slice = $(SLICE_DIR)/orfs/results/asap7/ptw_slice/base/6_final.odb
HANDOFF_ODB_a1_ptw_slice = $(SLICE_DIR)/orfs/results/asap7/ptw_slice/a1/6_final.odb
HANDOFF_ODB_a0_korat_ptw = $(TOP_DIR)/orfs/results/asap7/korat_ptw/base/6_final.odb
HANDOFF_ODB_a1_korat_ptw = $(TOP_DIR)/orfs/results/asap7/korat_ptw/a1/6_final.odb

# The top is timed with the views of the slice that it was routed with
HANDOFF_BLOCKS_a0_korat_ptw = $(TOP_SLICE_ROUTED)/ptw_slice
HANDOFF_BLOCKS_a1_korat_ptw = $(HANDOFF_FINAL_a1_ptw_slice)/ptw_slice

HANDOFF_MACROS_ptw_slice = $(ARRAY_MACRO)
HANDOFF_MACROS_korat_ptw = $(ARRAY_MACRO) fakeram7_64x256

# Scripts and constraints whose content counts, beside the layouts
HANDOFF_SCRIPTS = \
  scripts/pin_order.py \
  scripts/check_spares.py \
  flow/scripts/handoff_sdc.tcl \
  flow/scripts/slice_views.tcl \
  /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Steps shared by both levels
# -----------------------------------------------------------------------------
# In these, $(1) is the level and the stem of the rule is the revision.
handoff_final  = $(HANDOFF_FINAL_$*_$(1))
handoff_part   = $(HANDOFF_DIR)/$*/$(1).part
handoff_inputs = \
  $(addprefix $(handoff_final)/$(1),.def .gds .v .spef) \
  $(HANDOFF_ODB_$*_$(1)) \
  $(foreach block,$(HANDOFF_BLOCKS_$*_$(1)),$(HANDOFF_CORNERS:%=$(block)_%.lib)) \
  $(HANDOFF_SCRIPTS) \
  $(HANDOFF_MODES:%=constraints/$(1)$(GRADE_TAG).%.sdc)

handoff_outputs = \
  $(1).gds $(1).lef $(1).v $(1).pins.csv $(1).spares.csv \
  $(HANDOFF_CORNERS:%=$(1)_%.lib) \
  $(HANDOFF_CORNERS:%=$(1)_%.spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODES:%=$(1)_$(corner).%.sdc))

# $(1): files that must exist and hold data, $(2): what they are
define handoff_need
	@cd $(PROJECT_ROOT) && for file in $(1); do \
	  test -s $$file || { echo "FAIL  $(2) missing or empty: $$file"; exit 1; }; \
	done
endef

define handoff_start
	rm -rf $(handoff_part) $(HANDOFF_DIR)/$*/$(1)
	mkdir -p $(handoff_part) $(HANDOFF_WORK)/$*/$(1)
	cp $(handoff_final)/$(1).gds $(handoff_final)/$(1).v $(handoff_part)/
endef

# The kit has one set of RC rules for every corner, so each corner gets the
# same extraction under its own name.
define handoff_spef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(handoff_final)/$(1).spef $(handoff_part)/$(1)_$$corner.spef || exit 1; \
	done
endef

# One session a mode and corner, as sign-off times them
define handoff_sdc
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  cd $(PROJECT_ROOT) && VIEW_CORNER=$$corner VIEW_MACROS='$(HANDOFF_MACROS_$(1))' \
	  VIEW_BLOCKS='$(HANDOFF_BLOCKS_$*_$(1))' VIEW_ODB=$(HANDOFF_ODB_$*_$(1)) \
	  VIEW_SPEF=$(handoff_final)/$(1).spef VIEW_SDC=constraints/$(1)$(GRADE_TAG).$$mode.sdc \
	  VIEW_OUT=$(handoff_part)/$(1)_$$corner.$$mode.sdc \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/$*/$(1)/sdc_$${mode}_$$corner.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/$*/$(1)/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

# Spare inventory for the ECO team, with the spares that the A1 change took
handoff_spare_blocks = $(foreach block,$(HANDOFF_BLOCKS_$*_$(1)),--block $(block).v --lef $(block).lef)
handoff_spare_changes = $(if $(filter a1,$*),--eco-cells $(handoff_final)/eco_cells.txt)

define handoff_spares
	cd $(PROJECT_ROOT) && python3 scripts/check_spares.py $(1) $(handoff_final)/$(1).def $(handoff_final)/$(1).v \
	  $(handoff_spare_blocks) $(handoff_spare_changes) --report --inventory $(handoff_part)/$(1).spares.csv \
	  > $(HANDOFF_WORK)/$*/$(1)/spares.log 2>&1 || { tail -3 $(HANDOFF_WORK)/$*/$(1)/spares.log; exit 1; }
endef

# Pin order, which A1 must keep from A0, and a last look at the views
define handoff_finish
	cd $(PROJECT_ROOT) && python3 scripts/pin_order.py $(handoff_final)/$(1).def \
	  $(handoff_part)/$(1).lef $(handoff_part)/$(1).pins.csv
	$(call handoff_spares,$(1))
	$(if $(filter a1,$*),@diff -q $(HANDOFF_DIR)/a0/$(1)/$(1).pins.csv $(handoff_part)/$(1).pins.csv > /dev/null && \
	  echo "PASS  $(1): A1 pin order as in A0" || { echo "FAIL  $(1): A1 pin order differs from A0"; exit 1; })
	$(call handoff_need,$(addprefix $(handoff_part)/,$(handoff_outputs)),hand-off view)
	mv $(handoff_part) $(HANDOFF_DIR)/$*/$(1)
	touch $@
endef

.PRECIOUS: $(HANDOFF_WORK)/%/ptw_slice/inputs.sum $(HANDOFF_WORK)/%/korat_ptw/inputs.sum

# =============================================================================
# Slice
# =============================================================================
# The slice's abstract and timing views come from its final folder.
$(HANDOFF_WORK)/%/ptw_slice/inputs.sum: FORCE
	$(call handoff_need,$(call handoff_inputs,ptw_slice) $(call handoff_final,ptw_slice)/ptw_slice.lef \
	  $(HANDOFF_CORNERS:%=$(call handoff_final,ptw_slice)/ptw_slice_%.lib),hand-off input)
	$(call content_stamp,$(call handoff_inputs,ptw_slice) $(call handoff_final,ptw_slice)/ptw_slice.lef \
	  $(HANDOFF_CORNERS:%=$(call handoff_final,ptw_slice)/ptw_slice_%.lib),)

$(HANDOFF_WORK)/%/ptw_slice/handoff.done: $(HANDOFF_WORK)/%/ptw_slice/inputs.sum
	$(call handoff_start,ptw_slice)
	cp $(call handoff_final,ptw_slice)/ptw_slice.lef $(call handoff_part,ptw_slice)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call handoff_final,ptw_slice)/ptw_slice_$$corner.lib $(call handoff_part,ptw_slice)/ || exit 1; \
	done
	$(call handoff_spef,ptw_slice)
	$(call handoff_sdc,ptw_slice)
	$(call handoff_finish,ptw_slice)

# =============================================================================
# Top
# =============================================================================
# The top's abstract and timing views are written here, one session a
# corner, from the constraints without driving cells and with the scan
# enable free, so that the views keep its arcs.
$(HANDOFF_WORK)/%/korat_ptw/inputs.sum: FORCE
	$(call handoff_need,$(call handoff_inputs,korat_ptw),hand-off input)
	$(call content_stamp,$(call handoff_inputs,korat_ptw),)

$(HANDOFF_WORK)/%/korat_ptw/handoff.done: $(HANDOFF_WORK)/%/korat_ptw/inputs.sum
	$(call handoff_start,korat_ptw)
	for corner in $(HANDOFF_CORNERS); do \
	  cd $(PROJECT_ROOT) && VIEW_CORNER=$$corner VIEW_DIR=$(call handoff_part,korat_ptw) \
	  VIEW_MACROS='$(HANDOFF_MACROS_korat_ptw)' VIEW_BLOCKS='$(HANDOFF_BLOCKS_$*_korat_ptw)' \
	  VIEW_ODB=$(HANDOFF_ODB_$*_korat_ptw) VIEW_SPEF=$(call handoff_final,korat_ptw)/korat_ptw.spef \
	  VIEW_SDC=constraints/korat_ptw$(GRADE_TAG).func.sdc VIEW_NO_DRIVER=1 FLOW_SCAN_FREE=1 \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/slice_views.tcl \
	  > $(HANDOFF_WORK)/$*/korat_ptw/views_$$corner.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/$*/korat_ptw/views_$$corner.log; exit 1; }; \
	done
	$(call handoff_spef,korat_ptw)
	$(call handoff_sdc,korat_ptw)
	$(call handoff_finish,korat_ptw)

# =============================================================================
# Targets
# =============================================================================
$(HANDOFF_WORK)/a1/ptw_slice/handoff.done: $(HANDOFF_WORK)/a0/ptw_slice/handoff.done
$(HANDOFF_WORK)/a1/korat_ptw/handoff.done: $(HANDOFF_WORK)/a0/korat_ptw/handoff.done

.PHONY: handoff-a0 handoff-a1 handoff-a0-slice handoff-a0-top handoff-a1-slice handoff-a1-top
handoff-a0-slice: $(HANDOFF_WORK)/a0/ptw_slice/handoff.done
handoff-a0-top:   $(HANDOFF_WORK)/a0/korat_ptw/handoff.done
handoff-a1-slice: $(HANDOFF_WORK)/a1/ptw_slice/handoff.done
handoff-a1-top:   $(HANDOFF_WORK)/a1/korat_ptw/handoff.done
handoff-a0:       handoff-a0-slice handoff-a0-top
handoff-a1:       handoff-a1-slice handoff-a1-top

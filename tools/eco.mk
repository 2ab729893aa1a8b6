# =============================================================================
# eco.mk  A1 synthesis, metal-only changes and equivalence
# =============================================================================
# The A1 databases start from the routed A0 databases of the same build
# folder. Synthesis of the patched RTL gives the netlists that the A1
# layouts are proved equal to.

A1_SRC        = $(ECO_BUILD)/a1/src
A1_SLICE_RTL  = $(addprefix $(A1_SRC)/,$(SLICE_RTL))
A1_TOP_RTL    = $(addprefix $(A1_SRC)/,$(TOP_RTL))

SLICE_A1_DIR     = $(SLICE_DIR)/a1
SLICE_A1_RESULTS = $(SLICE_DIR)/orfs/results/asap7/ptw_slice/a1
SLICE_A1_REPORTS = $(SLICE_DIR)/orfs/reports/asap7/ptw_slice/a1
SLICE_A1_FINAL   = $(SLICE_A1_DIR)/final

.PHONY: synth-slice-a1 eco-slice eqcheck-slice-a1 views-slice-a1

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
synth-slice-a1: $(SLICE_A1_DIR)/synth/ptw_slice.v

$(SLICE_A1_DIR)/synth.sum: $(ECO_BUILD)/a1/copy.done FORCE
	$(call content_stamp,$(A1_SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,)

$(SLICE_A1_DIR)/synth/ptw_slice.v: $(SLICE_A1_DIR)/synth.sum
	cd $(PROJECT_ROOT) && $(GATESYN) tools/synth.tcl ptw_slice $(SLICE_A1_DIR)/synth $(SLICE_SDC) \
	  $(A1_SLICE_RTL) > $(SLICE_A1_DIR)/synth.log 2>&1 || (tail -30 $(SLICE_A1_DIR)/synth.log; exit 1)

# -----------------------------------------------------------------------------
# Change 1 on the routed slice
# -----------------------------------------------------------------------------
# The ECO reads the A0 database after fill and writes the A1 one in its
# place, and the flow's own report and GDS steps finish it.
SLICE_ECO = \
  $(SLICE_CONFIG) \
  flow/scripts/eco_shared_pde.tcl \
  flow/scripts/slice_report.tcl \
  flow/scripts/slice_final_report.tcl

eco-slice: $(SLICE_A1_DIR)/final.done

$(SLICE_A1_DIR)/eco.sum: $(SLICE_DIR)/final.done FORCE
	$(call content_stamp,$(SLICE_DIR)/final.sum $(SLICE_ECO),)

$(SLICE_A1_DIR)/final.done: $(SLICE_A1_DIR)/eco.sum
	rm -rf $(SLICE_A1_RESULTS) $(SLICE_A1_REPORTS) $(SLICE_DIR)/orfs/logs/asap7/ptw_slice/a1
	mkdir -p $(SLICE_A1_RESULTS)
	cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_A1_RESULTS)/6_0_eco_start.odb
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_A1_RESULTS)/6_0_eco_start.sdc
	cp $(SLICE_RESULTS)/5_route.sdc  $(SLICE_A1_RESULTS)/5_route.sdc
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) FLOW_VARIANT=a1 run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_shared_pde.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) FLOW_VARIANT=a1 do-6_final.sdc do-6_report do-gds
	@cat $(SLICE_A1_REPORTS)/eco_cells.txt $(SLICE_A1_REPORTS)/slice_final.txt
	mkdir -p $(SLICE_A1_FINAL)
	cp $(SLICE_A1_RESULTS)/6_final.def  $(SLICE_A1_FINAL)/ptw_slice.def
	cp $(SLICE_A1_RESULTS)/6_final.gds  $(SLICE_A1_FINAL)/ptw_slice.gds
	cp $(SLICE_A1_RESULTS)/6_final.v    $(SLICE_A1_FINAL)/ptw_slice.v
	cp $(SLICE_A1_RESULTS)/6_final.sdc  $(SLICE_A1_FINAL)/ptw_slice.sdc
	cp $(SLICE_A1_RESULTS)/6_final.spef $(SLICE_A1_FINAL)/ptw_slice.spef
	cp $(SLICE_A1_REPORTS)/eco_cells.txt $(SLICE_A1_FINAL)/eco_cells.txt
	touch $@

# Views of the A1 slice for the top, one session a corner
views-slice-a1: $(SLICE_A1_FINAL)/views.done

$(SLICE_A1_FINAL)/views.sum: $(SLICE_A1_DIR)/final.done FORCE
	$(call content_stamp,$(SLICE_A1_DIR)/eco.sum flow/scripts/slice_views.tcl $(SLICE_SDC),)

$(SLICE_A1_FINAL)/views.done: $(SLICE_A1_FINAL)/views.sum
	for corner in slow typical fast; do \
	  cd $(PROJECT_ROOT) && VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_A1_FINAL) \
	  VIEW_ODB=$(SLICE_A1_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_A1_RESULTS)/6_final.spef \
	  VIEW_SDC=$(SLICE_SDC) VIEW_NO_DRIVER=1 FLOW_SCAN_FREE=1 \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/slice_views.tcl \
	  > $(SLICE_A1_FINAL)/views_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# -----------------------------------------------------------------------------
# Equivalence of the A1 slice to the patched RTL
# -----------------------------------------------------------------------------
eqcheck-slice-a1: $(SLICE_A1_DIR)/eqcheck.done

$(SLICE_A1_DIR)/eqcheck.sum: $(SLICE_A1_DIR)/final.done $(SLICE_A1_DIR)/synth/ptw_slice.v FORCE
	$(call content_stamp,$(SLICE_A1_DIR)/eco.sum $(SLICE_A1_DIR)/synth.sum tools/eqcheck.sh,)

$(SLICE_A1_DIR)/eqcheck.done: $(SLICE_A1_DIR)/eqcheck.sum
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) LAYPNR=$(LAYPNR) THREADS=$(THREADS) \
	  tools/eqcheck.sh ptw_slice $(SLICE_A1_RESULTS)/6_final.odb \
	  $(SLICE_A1_DIR)/synth/stages $(SLICE_A1_DIR)/eqcheck $(patsubst $(PROJECT_ROOT)/%,%,$(A1_SLICE_RTL))
	touch $@

# =============================================================================
# Top
# =============================================================================
TOP_A1_DIR     = $(TOP_DIR)/a1
TOP_A1_RESULTS = $(TOP_DIR)/orfs/results/asap7/korat_ptw/a1
TOP_A1_REPORTS = $(TOP_DIR)/orfs/reports/asap7/korat_ptw/a1
TOP_A1_FINAL   = $(TOP_A1_DIR)/final

# Hold margin of the ECO's own buffering, in ps
ECO_HOLD_MARGIN ?= 15

.PHONY: synth-top-a1 eco-top eqcheck-top-a1

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, against the A1 slice's views
# -----------------------------------------------------------------------------
synth-top-a1: $(TOP_A1_DIR)/synth/korat_ptw.v

$(TOP_A1_DIR)/synth.sum: $(ECO_BUILD)/a1/copy.done $(SLICE_A1_FINAL)/views.done FORCE
	$(call content_stamp,$(A1_TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_A1_FINAL)/ptw_slice_slow.lib,)

$(TOP_A1_DIR)/synth/korat_ptw.v: $(TOP_A1_DIR)/synth.sum
	cd $(PROJECT_ROOT) && SYNTH_BLOCK_LIBS=$(SLICE_A1_FINAL)/ptw_slice_slow.lib \
	  $(GATESYN) tools/synth.tcl korat_ptw $(TOP_A1_DIR)/synth $(TOP_SDC) \
	  $(A1_TOP_RTL) > $(TOP_A1_DIR)/synth.log 2>&1 || (tail -30 $(TOP_A1_DIR)/synth.log; exit 1)

# -----------------------------------------------------------------------------
# Change 2 on the routed top, with the A1 slice
# -----------------------------------------------------------------------------
TOP_ECO = \
  $(TOP_CONFIG) \
  flow/scripts/eco_poison.tcl \
  flow/scripts/top_report.tcl \
  flow/scripts/top_final_report.tcl

top_orfs_a1 = $(call orfs,korat_ptw,$(TOP_NETLIST)) SLICE_VIEWS=$(SLICE_A1_FINAL) FLOW_VARIANT=a1

eco-top: $(TOP_A1_DIR)/final.done

$(TOP_A1_DIR)/eco.sum: $(TOP_DIR)/final.done $(SLICE_A1_FINAL)/views.done FORCE
	$(call content_stamp,$(TOP_DIR)/final.sum $(SLICE_A1_FINAL)/views.sum $(TOP_ECO),ECO_HOLD_MARGIN)

$(TOP_A1_DIR)/final.done: $(TOP_A1_DIR)/eco.sum
	rm -rf $(TOP_A1_RESULTS) $(TOP_A1_REPORTS) $(TOP_DIR)/orfs/logs/asap7/korat_ptw/a1
	mkdir -p $(TOP_A1_RESULTS)
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_A1_RESULTS)/6_0_eco_start.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_A1_RESULTS)/6_0_eco_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc  $(TOP_A1_RESULTS)/5_route.sdc
	$(top_orfs_a1) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_poison.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(top_orfs_a1) do-6_final.sdc do-6_report do-gds
	@cat $(TOP_A1_REPORTS)/eco_cells.txt $(TOP_A1_REPORTS)/top_final.txt
	mkdir -p $(TOP_A1_FINAL)
	cp $(TOP_A1_RESULTS)/6_final.def  $(TOP_A1_FINAL)/korat_ptw.def
	cp $(TOP_A1_RESULTS)/6_final.gds  $(TOP_A1_FINAL)/korat_ptw.gds
	cp $(TOP_A1_RESULTS)/6_final.v    $(TOP_A1_FINAL)/korat_ptw.v
	cp $(TOP_A1_RESULTS)/6_final.sdc  $(TOP_A1_FINAL)/korat_ptw.sdc
	cp $(TOP_A1_RESULTS)/6_final.spef $(TOP_A1_FINAL)/korat_ptw.spef
	cp $(TOP_A1_REPORTS)/eco_cells.txt $(TOP_A1_FINAL)/eco_cells.txt
	touch $@

# -----------------------------------------------------------------------------
# Equivalence of the A1 top to the patched RTL
# -----------------------------------------------------------------------------
# The routed netlist is the A0 synthesis plus the ECO, so the A0 stages guide
# the search beside the A1 ones, and the spare flops that the ECO took are
# paired with their registers by the ECO's cell report. With two clocks the pulse guard is off, so
# glitches and crossings are left to the sign-off command's crossings check.
eqcheck-top-a1: $(TOP_A1_DIR)/eqcheck.done

$(TOP_A1_DIR)/eqcheck.sum: $(TOP_A1_DIR)/final.done $(TOP_A1_DIR)/synth/korat_ptw.v FORCE
	$(call content_stamp,$(TOP_A1_DIR)/eco.sum $(TOP_A1_DIR)/synth.sum $(TOP_DIR)/synth.sum tools/eqcheck.sh,)

$(TOP_A1_DIR)/eqcheck.done: $(TOP_A1_DIR)/eqcheck.sum
	cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) LAYPNR=$(LAYPNR) THREADS=$(THREADS) \
	  EQCHECK_BLOCK_LIBS=$(SLICE_A1_FINAL)/ptw_slice_slow.lib EQCHECK_CLOCKS="clk, pclk" \
	  EQCHECK_EXTRA="control_rule: off" EQCHECK_HINTS=$(TOP_DIR)/synth/stages \
	  EQCHECK_REGISTERS="$$(awk '/fill_poison register/ { print $$1 "=u_backend.u_memq.fill_poison" } \
	    / POISON register$$/ { print $$1 "=u_regs.poison" }' $(TOP_A1_FINAL)/eco_cells.txt)" \
	  tools/eqcheck.sh korat_ptw $(TOP_A1_RESULTS)/6_final.odb \
	  $(TOP_A1_DIR)/synth/stages $(TOP_A1_DIR)/eqcheck $(patsubst $(PROJECT_ROOT)/%,%,$(A1_TOP_RTL))
	touch $@

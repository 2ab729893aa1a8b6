# =============================================================================
# top.mk  Synthesis and placement of the top level
# =============================================================================

TOP_DIR     = $(FLOW_BUILD)/korat_ptw
TOP_NETLIST = $(TOP_DIR)/synth/korat_ptw.v
TOP_SDC     = constraints/korat_ptw.func.sdc
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/korat_ptw/base
TOP_REPORTS = $(TOP_DIR)/orfs/reports/asap7/korat_ptw/base

# The slice enters by its abstract and timing views. TOP_SLICE_VIEWS may name
# the views of another build folder, which are then taken as they stand.
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)

$(SLICE_VIEWS)/ptw_slice.lef $(SLICE_VIEWS)/ptw_slice_slow.lib $(SLICE_VIEWS)/ptw_slice_fast.lib: \
  $(SLICE_VIEWS)/views.done ;

TOP_FLOORPLAN = \
  flow/korat_ptw/config.mk \
  flow/scripts/scan_swap.tcl \
  flow/scripts/top_macros.tcl \
  flow/scripts/taps.tcl \
  flow/scripts/top_pdn.tcl

TOP_PLACE = \
  flow/korat_ptw/config.mk \
  flow/scripts/top_pins.tcl \
  flow/scripts/post_global_place.tcl \
  flow/scripts/spares.tcl \
  flow/scripts/scan_stitch.tcl \
  flow/scripts/report_place.tcl \
  flow/scripts/top_report_place.tcl

top_orfs = $(call orfs,korat_ptw,$(TOP_NETLIST)) SLICE_VIEWS=$(TOP_SLICE_VIEWS)

.PHONY: synth-top place-top
synth-top: $(TOP_NETLIST)
place-top: $(TOP_DIR)/place.done

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(TOP_DIR)/synth.sum: $(TOP_SLICE_VIEWS)/ptw_slice_slow.lib FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_SLICE_VIEWS)/ptw_slice_slow.lib,TOP_RTL)

$(TOP_NETLIST): $(TOP_DIR)/synth.sum
	cd $(PROJECT_ROOT) && SYNTH_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/ptw_slice_slow.lib \
	  $(GATESYN) tools/synth.tcl korat_ptw $(TOP_DIR)/synth $(TOP_SDC) \
	  $(TOP_RTL) > $(TOP_DIR)/synth.log 2>&1 || (tail -30 $(TOP_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-046" $(TOP_DIR)/synth.log

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------
$(TOP_DIR)/floorplan.sum: $(TOP_NETLIST) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOORPLAN) $(TOP_SLICE_VIEWS)/ptw_slice.lef,DONT_USE)

$(TOP_DIR)/floorplan.done: $(TOP_DIR)/floorplan.sum
	$(top_orfs) clean_synth clean_floorplan
	$(top_orfs) do-yosys do-1_synth do-floorplan
	$(call write_defs,korat_ptw,1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn)
	touch $@

$(TOP_DIR)/place.sum: $(TOP_DIR)/floorplan.done FORCE
	$(call content_stamp,$(TOP_DIR)/floorplan.sum $(TOP_PLACE),)

$(TOP_DIR)/place.done: $(TOP_DIR)/place.sum
	$(top_orfs) clean_place
	$(top_orfs) do-place
	$(call write_defs,korat_ptw,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp)
	@cat $(TOP_REPORTS)/place_summary.txt $(TOP_REPORTS)/top_paths.txt
	cd $(PROJECT_ROOT) && SLICE_VIEWS=$(TOP_SLICE_VIEWS) python3 scripts/check_floorplan.py korat_ptw \
	  $(TOP_RESULTS)/3_5_place_dp.def
	touch $@

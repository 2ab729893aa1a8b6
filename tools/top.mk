# =============================================================================
# top.mk  Synthesis and placement of the top level
# =============================================================================

TOP_DIR     = $(FLOW_BUILD)/korat_ptw
TOP_NETLIST = $(TOP_DIR)/synth/korat_ptw.v
TOP_SDC     = constraints/korat_ptw$(GRADE_TAG).func.sdc
TOP_CONFIG  = flow/korat_ptw$(GRADE_TAG)/config.mk
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/korat_ptw/base
TOP_REPORTS = $(TOP_DIR)/orfs/reports/asap7/korat_ptw/base

# The slice enters by its abstract and timing views. Synthesis and placement
# take the placed slice's views, so that CI needs no routed slice, and the
# clock tree and later stages take the routed slice's views and GDS. Either
# variable may name the views of another build folder, which are then taken
# as they stand.
TOP_SLICE_VIEWS  ?= $(SLICE_VIEWS)
TOP_SLICE_ROUTED ?= $(SLICE_DIR)/final

$(SLICE_VIEWS)/ptw_slice.lef $(SLICE_VIEWS)/ptw_slice_slow.lib $(SLICE_VIEWS)/ptw_slice_fast.lib: \
  $(SLICE_VIEWS)/views.done ;

$(SLICE_DIR)/final/ptw_slice.lef $(SLICE_DIR)/final/ptw_slice_slow.lib \
  $(SLICE_DIR)/final/ptw_slice_fast.lib $(SLICE_DIR)/final/ptw_slice.gds: \
  $(SLICE_DIR)/final/views.done ;

TOP_ROUTED_VIEWS = \
  $(TOP_SLICE_ROUTED)/ptw_slice.lef \
  $(TOP_SLICE_ROUTED)/ptw_slice_slow.lib \
  $(TOP_SLICE_ROUTED)/ptw_slice_fast.lib

TOP_FLOORPLAN = \
  $(TOP_CONFIG) \
  flow/scripts/scan_swap.tcl \
  flow/scripts/top_macros.tcl \
  flow/scripts/taps.tcl \
  flow/scripts/top_pdn.tcl

TOP_PLACE = \
  $(TOP_CONFIG) \
  flow/scripts/top_pins.tcl \
  flow/scripts/post_global_place.tcl \
  flow/scripts/spares.tcl \
  flow/scripts/scan_stitch.tcl \
  flow/scripts/report_place.tcl \
  flow/scripts/top_report_place.tcl

top_orfs        = $(call orfs,korat_ptw,$(TOP_NETLIST)) SLICE_VIEWS=$(TOP_SLICE_VIEWS)
top_orfs_routed = $(call orfs,korat_ptw,$(TOP_NETLIST)) SLICE_VIEWS=$(TOP_SLICE_ROUTED)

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
	cd $(PROJECT_ROOT) && SLICE_VIEWS=$(TOP_SLICE_VIEWS) python3 scripts/check_floorplan.py korat_ptw$(GRADE_TAG) \
	  $(TOP_RESULTS)/3_5_place_dp.def
	touch $@

# =============================================================================
# Clock tree, routing and finish
# =============================================================================
TOP_LOGS  = $(TOP_DIR)/orfs/logs/asap7/korat_ptw/base
TOP_FINAL = $(TOP_DIR)/final

TOP_CTS = \
  $(TOP_CONFIG) \
  flow/scripts/top_report.tcl \
  flow/scripts/top_cts_pre.tcl \
  flow/scripts/top_cts_post.tcl

TOP_GRT = \
  $(TOP_CONFIG) \
  flow/scripts/top_report.tcl \
  flow/scripts/top_grt_pre.tcl \
  flow/scripts/top_grt_post.tcl

TOP_ROUTE = \
  $(TOP_CONFIG) \
  flow/scripts/top_route_pre.tcl \
  flow/scripts/top_route_post.tcl

TOP_FINISH = \
  $(TOP_CONFIG) \
  flow/scripts/top_report.tcl \
  flow/scripts/top_final_report.tcl

.PHONY: cts-top grt-top route-top final-top
cts-top:   $(TOP_DIR)/cts.done
grt-top:   $(TOP_DIR)/grt.done
route-top: $(TOP_DIR)/route.done
final-top: $(TOP_DIR)/final.done

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# The database keeps the abstract that placement read, so the routed slice
# must have the same one, comment lines aside.
$(TOP_DIR)/cts.sum: $(TOP_DIR)/place.done $(TOP_ROUTED_VIEWS) FORCE
	$(call content_stamp,$(TOP_DIR)/place.sum $(TOP_CTS) $(TOP_ROUTED_VIEWS),)

$(TOP_DIR)/cts.done: $(TOP_DIR)/cts.sum
	@diff -q -I '^#' $(TOP_SLICE_VIEWS)/ptw_slice.lef $(TOP_SLICE_ROUTED)/ptw_slice.lef > /dev/null || \
	  (echo "FAIL  the routed slice's abstract differs from the one the top was placed with"; exit 1)
	$(top_orfs_routed) clean_cts
	$(top_orfs_routed) do-cts
	$(call write_defs,korat_ptw,4_1_cts)
	@cat $(TOP_REPORTS)/top_cts.txt
	touch $@

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Detailed routing starts only from a global route without overflow. Edges
# that the repair left over their adjusted capacity are let through when
# they still have free tracks (GRT-9010), as in the slice, because the
# adjustment is a reserve that detailed routing may use.
$(TOP_DIR)/grt.sum: $(TOP_DIR)/cts.done FORCE
	$(call content_stamp,$(TOP_DIR)/cts.sum $(TOP_GRT),)

$(TOP_DIR)/grt.done: $(TOP_DIR)/grt.sum
	$(top_orfs_routed) clean_route
	$(top_orfs_routed) do-grt
	$(call write_defs,korat_ptw,5_1_grt)
	@cat $(TOP_REPORTS)/top_grt.txt
	@awk '/Final congestion report/ { reports++ } reports && /^Total/ { overflow = $$NF } \
	  /GRT-9010/ { over_edges = $$3; spare = /all have free tracks/ } \
	  END { if (overflow == "") { print "FAIL  no congestion report in the global route log"; exit 1 } \
	        if (over_edges != "") { overflow = overflow " (" over_edges " gcell edges over capacity after repair" \
	                                (spare ? ", all with free tracks)" : ")") } \
	        clean = overflow + 0 == 0 || (over_edges != "" && spare); \
	        print (clean ? "PASS" : "FAIL") "  global route overflow " overflow; exit !clean }' \
	  $(TOP_LOGS)/5_1_grt.log
	touch $@

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
$(TOP_DIR)/route.sum: $(TOP_DIR)/grt.done FORCE
	$(call content_stamp,$(TOP_DIR)/grt.sum $(TOP_ROUTE),)

$(TOP_DIR)/route.done: $(TOP_DIR)/route.sum
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.*
	$(top_orfs_routed) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@cat $(TOP_REPORTS)/top_route.txt
	touch $@

# -----------------------------------------------------------------------------
# Finish: extraction, final DEF, netlist and GDS
# -----------------------------------------------------------------------------
# The GDS takes in the routed slice's own GDS from beside its views. The
# kit's SRAMs have no layout, so their cells stay empty.
$(TOP_DIR)/final.sum: $(TOP_DIR)/route.done $(TOP_SLICE_ROUTED)/ptw_slice.gds FORCE
	$(call content_stamp,$(TOP_DIR)/route.sum $(TOP_FINISH) $(TOP_SLICE_ROUTED)/ptw_slice.gds,)

$(TOP_DIR)/final.done: $(TOP_DIR)/final.sum
	$(top_orfs_routed) clean_finish
	$(top_orfs_routed) do-finish
	$(top_orfs_routed) do-gds
	@cat $(TOP_REPORTS)/top_final.txt
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def  $(TOP_FINAL)/korat_ptw.def
	cp $(TOP_RESULTS)/6_final.gds  $(TOP_FINAL)/korat_ptw.gds
	cp $(TOP_RESULTS)/6_final.v    $(TOP_FINAL)/korat_ptw.v
	cp $(TOP_RESULTS)/6_final.sdc  $(TOP_FINAL)/korat_ptw.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/korat_ptw.spef
	touch $@

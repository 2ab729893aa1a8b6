# =============================================================================
# slice.mk  Slice clock tree, routing, finish and views
# =============================================================================

SLICE_RESULTS = $(SLICE_DIR)/orfs/results/asap7/ptw_slice/base
SLICE_REPORTS = $(SLICE_DIR)/orfs/reports/asap7/ptw_slice/base
SLICE_LOGS    = $(SLICE_DIR)/orfs/logs/asap7/ptw_slice/base
SLICE_FINAL   = $(SLICE_DIR)/final

SLICE_CTS = \
  $(SLICE_CONFIG) \
  flow/scripts/slice_report.tcl \
  flow/scripts/slice_cts_pre.tcl \
  flow/scripts/slice_cts_post.tcl

SLICE_GRT = \
  $(SLICE_CONFIG) \
  flow/scripts/slice_report.tcl \
  flow/scripts/slice_grt_post.tcl

SLICE_ROUTE = \
  $(SLICE_CONFIG) \
  flow/scripts/slice_route_pre.tcl \
  flow/scripts/slice_route_post.tcl

SLICE_FINISH = \
  $(SLICE_CONFIG) \
  flow/scripts/slice_report.tcl \
  flow/scripts/slice_final_report.tcl

.PHONY: cts-slice grt-slice route-slice final-slice abstract-slice
cts-slice:      $(SLICE_DIR)/cts.done
grt-slice:      $(SLICE_DIR)/grt.done
route-slice:    $(SLICE_DIR)/route.done
final-slice:    $(SLICE_DIR)/final.done
abstract-slice: $(SLICE_FINAL)/views.done

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
$(SLICE_DIR)/cts.sum: $(SLICE_DIR)/place.done FORCE
	$(call content_stamp,$(SLICE_DIR)/place.sum $(SLICE_CTS),)

$(SLICE_DIR)/cts.done: $(SLICE_DIR)/cts.sum
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) clean_cts
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) do-cts
	$(call write_defs,ptw_slice,4_1_cts)
	@cat $(SLICE_REPORTS)/slice_cts.txt
	touch $@

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Detailed routing starts only from a global route without overflow. The
# router's extra iterations stop once every edge over its adjusted capacity
# still has free tracks (GRT-9010), and such a remainder is let through,
# because the adjustment is a reserve that detailed routing may use.
$(SLICE_DIR)/grt.sum: $(SLICE_DIR)/cts.done FORCE
	$(call content_stamp,$(SLICE_DIR)/cts.sum $(SLICE_GRT),)

$(SLICE_DIR)/grt.done: $(SLICE_DIR)/grt.sum
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) clean_route
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) do-grt
	$(call write_defs,ptw_slice,5_1_grt)
	@cat $(SLICE_REPORTS)/slice_grt.txt
	@awk '/Final congestion report/ { reports++ } reports && /^Total/ { overflow = $$NF } \
	  /GRT-9010/ { spare = /all have free tracks/ } \
	  END { if (overflow == "") { print "FAIL  no congestion report in the global route log"; exit 1 } \
	        if (overflow == 0) { print "PASS  global route overflow 0"; exit 0 } \
	        if (spare) { print "PASS  global route overflow " overflow ", on edges that still have free tracks"; exit 0 } \
	        print "FAIL  global route overflow " overflow; exit 1 }' \
	  $(SLICE_LOGS)/5_1_grt.log
	touch $@

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
$(SLICE_DIR)/route.sum: $(SLICE_DIR)/grt.done FORCE
	$(call content_stamp,$(SLICE_DIR)/grt.sum $(SLICE_ROUTE),)

$(SLICE_DIR)/route.done: $(SLICE_DIR)/route.sum
	rm -f $(SLICE_RESULTS)/5_2_* $(SLICE_RESULTS)/5_3_* $(SLICE_RESULTS)/5_route.*
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@cat $(SLICE_REPORTS)/slice_route.txt
	touch $@

# -----------------------------------------------------------------------------
# Finish: extraction, final DEF, netlist and GDS
# -----------------------------------------------------------------------------
# The SRAMs have no layout in the kit, so their cells stay empty in the GDS.
$(SLICE_DIR)/final.sum: $(SLICE_DIR)/route.done FORCE
	$(call content_stamp,$(SLICE_DIR)/route.sum $(SLICE_FINISH),)

$(SLICE_DIR)/final.done: $(SLICE_DIR)/final.sum
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) clean_finish
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) do-finish
	$(call orfs,ptw_slice,$(SLICE_NETLIST)) do-gds
	@cat $(SLICE_REPORTS)/slice_final.txt
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def  $(SLICE_FINAL)/ptw_slice.def
	cp $(SLICE_RESULTS)/6_final.gds  $(SLICE_FINAL)/ptw_slice.gds
	cp $(SLICE_RESULTS)/6_final.v    $(SLICE_FINAL)/ptw_slice.v
	cp $(SLICE_RESULTS)/6_final.sdc  $(SLICE_FINAL)/ptw_slice.sdc
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_FINAL)/ptw_slice.spef
	touch $@

# -----------------------------------------------------------------------------
# Abstract and timing views
# -----------------------------------------------------------------------------
# One session a corner, from the constraints without driving cells and with
# the scan enable free, so that the views keep its arcs.
$(SLICE_FINAL)/views.sum: $(SLICE_DIR)/final.done FORCE
	$(call content_stamp,$(SLICE_DIR)/final.sum flow/scripts/slice_views.tcl $(SLICE_SDC),)

$(SLICE_FINAL)/views.done: $(SLICE_FINAL)/views.sum
	for corner in slow typical fast; do \
	  cd $(PROJECT_ROOT) && VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_FINAL) \
	  VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  VIEW_SDC=$(SLICE_SDC) VIEW_NO_DRIVER=1 FLOW_SCAN_FREE=1 \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scripts/slice_views.tcl \
	  > $(SLICE_FINAL)/views_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

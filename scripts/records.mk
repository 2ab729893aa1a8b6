# =============================================================================
# records.mk  Worst paths and hold buffers of the release layouts
# =============================================================================
# The records in runs/worst_paths.rst and runs/hold_buffers.rst come from
# these targets, run on the A0 layouts of the build folder:
#   make path-runs      sign-off slack of both levels, each in its own folder,
#                       and the flat timing of both levels
#   make worst-paths    digests of the three worst paths of each report
#   make -j3 hold-buffers  the worst paths through every hold buffer of
#                       each level at FF and SS, and their groups, and the
#                       worst hold paths into and out of the slices' pins
# path-runs needs the layouts (make final-top abstract-slice views-slice).
# With GRADE set, they read that grade's layouts and write to its own folders.

RECORDS       = $(PROJECT_ROOT)/build/records$(GRADE_TAG)
PATHS_SLICE   = build/signoff/paths_slice$(GRADE_TAG)
PATHS_TOP     = build/signoff/paths_top$(GRADE_TAG)
HOLD_WORK     = $(PROJECT_ROOT)/build/hold_buffers$(GRADE_TAG)
RECORD_SLICE  = $(PROJECT_ROOT)/build/flow$(GRADE_TAG)/ptw_slice/final
RECORD_TOP    = $(PROJECT_ROOT)/build/flow$(GRADE_TAG)/korat_ptw/final

.PHONY: path-runs worst-paths hold-buffers

path-runs:
	$(SIGNOFF) run signoff/ptw_slice$(GRADE_TAG).toml --only slack -j $(THREADS) --out $(PATHS_SLICE)
	$(SIGNOFF) run signoff/korat_ptw$(GRADE_TAG).toml --only slack -j $(THREADS) --out $(PATHS_TOP)
	$(MAKE) -j4 $(foreach level,ptw_slice korat_ptw,$(foreach check,flat_func_SS flat_func_FF,$(OWN_BUILD)/$(level)/$(check).txt))

# $(1): report, $(2): record name, $(3): unit
digest = python3 scripts/path_digest.py worst $(1) --count 3 --unit $(3) > $(RECORDS)/$(2).txt || \
  { cat $(RECORDS)/$(2).txt; exit 1; }

worst-paths:
	mkdir -p $(RECORDS)
	$(call digest,$(PATHS_SLICE)/timing/func/SS/setup.rpt,slice_setup_SS,ns)
	$(call digest,$(PATHS_SLICE)/timing/func/FF/hold.rpt,slice_hold_FF,ns)
	$(call digest,$(PATHS_TOP)/timing/func/SS/setup.rpt,top_setup_SS,ns)
	$(call digest,$(PATHS_TOP)/timing/func/FF/hold.rpt,top_hold_FF,ns)
	$(call digest,$(OWN_BUILD)/ptw_slice/flat/func_SS.setup.rpt,slice_flat_setup_SS,ps)
	$(call digest,$(OWN_BUILD)/ptw_slice/flat/func_FF.hold.rpt,slice_flat_hold_FF,ps)
	$(call digest,$(OWN_BUILD)/korat_ptw/flat/func_SS.setup.rpt,top_flat_setup_SS,ps)
	$(call digest,$(OWN_BUILD)/korat_ptw/flat/func_FF.hold.rpt,top_flat_hold_FF,ps)
	cd $(RECORDS) && for name in slice_setup_SS slice_hold_FF top_setup_SS top_hold_FF \
	  slice_flat_setup_SS slice_flat_hold_FF top_flat_setup_SS top_flat_hold_FF; do \
	  echo "== $$name"; cat $$name.txt; done

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------
# Each level, corner and delay runs in HOLD_CHUNKS sessions side by side,
# each with a share of the buffers, and their reports are joined; the top is
# timed with the slices' views. Three runs at a time (make -j3) keep twelve
# sessions busy.
HOLD_CHUNKS     ?= 4
HOLD_CHUNK_LIST  = $(shell seq 0 $$(( $(HOLD_CHUNKS) - 1 )))
HOLD_RUNS = $(foreach level,ptw_slice korat_ptw,$(foreach run,FF_min SS_min SS_max,$(HOLD_WORK)/$(level)/$(run).rpt))

hold_view_FF = fast
hold_view_SS = slow
hold_settings_ptw_slice = HB_TOP=ptw_slice HB_NETLIST=$(RECORD_SLICE)/ptw_slice.v \
  HB_SPEF=$(RECORD_SLICE)/ptw_slice.spef HB_SDC=constraints/ptw_slice$(GRADE_TAG).func.sdc
hold_settings_korat_ptw = HB_TOP=korat_ptw HB_NETLIST=$(RECORD_TOP)/korat_ptw.v \
  HB_SPEF=$(RECORD_TOP)/korat_ptw.spef HB_SDC=constraints/korat_ptw$(GRADE_TAG).func.sdc \
  HB_BLOCKS=$(RECORD_SLICE)/ptw_slice_$(hold_view_$(1)).lib

# $(1): level; the stem is CORNER_DELAY
define hold_rule
$$(HOLD_WORK)/$(1)/%.rpt: own-force
	@mkdir -p $$(dir $$@)
	@pids=""; for chunk in $$(HOLD_CHUNK_LIST); do \
	  HB_CHUNK="$$$$chunk $$(HOLD_CHUNKS)" $$(call hold_settings_$(1),$$(word 1,$$(subst _, ,$$*))) \
	  HB_CORNER=$$(word 1,$$(subst _, ,$$*)) HB_DELAY=$$(word 2,$$(subst _, ,$$*)) \
	  HB_OUT=$$(@:.rpt=).$$$$chunk.rpt HB_WORK=$$(dir $$@) \
	  timeout 5400 sta -no_init -exit scripts/hold_buffers.tcl > $$(@:.rpt=).$$$$chunk.log 2>&1 & \
	  pids="$$$$pids $$$$!"; done; \
	status=0; for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	for chunk in $$(HOLD_CHUNK_LIST); do tail -n 1 $$(@:.rpt=).$$$$chunk.log; done; \
	[ $$$$status -eq 0 ] || exit 1; \
	cat $$(foreach chunk,$$(HOLD_CHUNK_LIST),$$(@:.rpt=).$$(chunk).rpt) > $$@
endef
$(eval $(call hold_rule,ptw_slice))
$(eval $(call hold_rule,korat_ptw))

hold-buffers: $(HOLD_RUNS)
	mkdir -p $(RECORDS)
	for level in ptw_slice korat_ptw; do \
	  python3 scripts/path_digest.py holds $(HOLD_WORK)/$$level/FF_min.rpt $(HOLD_WORK)/$$level/SS_min.rpt \
	    $(HOLD_WORK)/$$level/SS_max.rpt --level $$level --tsv $(RECORDS)/hold_buffers_$$level.tsv \
	    > $(RECORDS)/hold_buffers_$$level.txt || { cat $(RECORDS)/hold_buffers_$$level.txt; exit 1; }; \
	  cat $(RECORDS)/hold_buffers_$$level.txt; done
	for run in FF_min SS_min; do \
	  python3 scripts/path_digest.py worst $(HOLD_WORK)/korat_ptw/$$run.0.rpt.blocks.rpt --count 2 --unit ps \
	    > $(RECORDS)/slice_pins_$$run.txt || { cat $(RECORDS)/slice_pins_$$run.txt; exit 1; }; \
	  echo "== slice pins at the top, $$run"; cat $(RECORDS)/slice_pins_$$run.txt; done

# -----------------------------------------------------------------------------
# ECO margin
# -----------------------------------------------------------------------------
# Worst setup slack at SS on the flow's extraction at the endpoints of both
# metal changes, on A0 and on A1 (ECO_MARGIN_DESIGN = a1). The register
# file's write enable and write gate join the LLB write enables, since
# fill_write, which change 2 gates, drives them too.
ECO_MARGIN_DESIGN ?= a0
eco_margin_slice_a0 = $(RECORD_SLICE)
eco_margin_slice_a1 = $(SLICE_A1_FINAL)
eco_margin_top_a0   = $(RECORD_TOP)
eco_margin_top_a1   = $(TOP_A1_FINAL)

ECO_GROUPS_SLICE = hit_vector u_pde.hit_vec*/D
ECO_GROUPS_TOP   = fault_response u_backend.u_memq.result_error*/D \
  llb_writes {u_backend.u_llb.u_llb_*.u_macro/we_in u_backend.u_llb.u_llb_tag.u_macro/wen_in \
    u_backend.u_llb.u_llb_tag.u_write_gate.u_icg/ENA}
ECO_GROUPS_TOP_a1 = poison_register $(shell awk '/ POISON register$$/ { print $$1 "/D" }' $(TOP_A1_FINAL)/eco_cells.txt 2>/dev/null) \
  fill_poison_register $(shell awk '/fill_poison register/ { print $$1 "/D" }' $(TOP_A1_FINAL)/eco_cells.txt 2>/dev/null)

.PHONY: eco-margin
eco-margin:
	mkdir -p $(RECORDS)
	ES_TOP=ptw_slice ES_NETLIST=$(eco_margin_slice_$(ECO_MARGIN_DESIGN))/ptw_slice.v \
	  ES_SPEF=$(eco_margin_slice_$(ECO_MARGIN_DESIGN))/ptw_slice.spef ES_SDC=constraints/ptw_slice$(GRADE_TAG).func.sdc \
	  ES_GROUPS='$(ECO_GROUPS_SLICE)' ES_OUT=$(RECORDS)/eco_margin_slice_$(ECO_MARGIN_DESIGN).txt \
	  ES_WORK=$(RECORDS)/eco_margin_work sta -no_init -exit scripts/endpoint_slack.tcl
	ES_TOP=korat_ptw ES_NETLIST=$(eco_margin_top_$(ECO_MARGIN_DESIGN))/korat_ptw.v \
	  ES_SPEF=$(eco_margin_top_$(ECO_MARGIN_DESIGN))/korat_ptw.spef ES_SDC=constraints/korat_ptw$(GRADE_TAG).func.sdc \
	  ES_BLOCKS=$(eco_margin_slice_$(ECO_MARGIN_DESIGN))/ptw_slice_slow.lib \
	  ES_GROUPS='$(ECO_GROUPS_TOP) $(if $(filter a1,$(ECO_MARGIN_DESIGN)),$(ECO_GROUPS_TOP_a1))' \
	  ES_OUT=$(RECORDS)/eco_margin_top_$(ECO_MARGIN_DESIGN).txt \
	  ES_WORK=$(RECORDS)/eco_margin_work sta -no_init -exit scripts/endpoint_slack.tcl
	cat $(RECORDS)/eco_margin_slice_$(ECO_MARGIN_DESIGN).txt $(RECORDS)/eco_margin_top_$(ECO_MARGIN_DESIGN).txt

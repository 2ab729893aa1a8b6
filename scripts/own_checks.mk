# =============================================================================
# own_checks.mk  Project checks beyond the sign-off command
# =============================================================================

OWN_BUILD        = $(PROJECT_ROOT)/build/own_checks$(GRADE_TAG)
OWN_FLOW         = $(PROJECT_ROOT)/build/flow$(GRADE_TAG)
OWN_THREADS     ?= 4

OWN_SLICE_FINAL  ?= $(OWN_FLOW)/ptw_slice/final
OWN_SLICE_PLACED ?= $(OWN_FLOW)/ptw_slice/orfs/results/asap7/ptw_slice/base/3_5_place_dp.def
OWN_TOP_FINAL    ?= $(OWN_FLOW)/korat_ptw/final
OWN_TOP_PLACED   ?= $(OWN_FLOW)/korat_ptw/orfs/results/asap7/korat_ptw/base/3_5_place_dp.def

# The top is checked with the slice's final files that it was built from.
OWN_TOP_VIEWS    ?= $(if $(TOP_SLICE_VIEWS),$(TOP_SLICE_VIEWS),$(OWN_FLOW)/ptw_slice/views)
OWN_TOP_SLICE    ?= $(if $(wildcard $(OWN_TOP_VIEWS)/ptw_slice.v),$(OWN_TOP_VIEWS),$(OWN_SLICE_FINAL))

# A revision's own module copies come first in the four-state benches. The
# A1 checks name the lists of the patched copy, which come before them.
OWN_XCHECK_LISTS = $(if $(XCHECK_SLICE_LIST),XCHECK_SLICE_LIST=$(XCHECK_SLICE_LIST) XCHECK_TOP_LIST=$(XCHECK_TOP_LIST), \
  $(if $(wildcard tools/xcheck_slice$(GRADE_TAG).f),XCHECK_SLICE_LIST=tools/xcheck_slice$(GRADE_TAG).f \
  XCHECK_TOP_LIST=tools/xcheck_top$(GRADE_TAG).f))

# Clock gates of each level's RTL, which the final netlist must keep
GATES_ptw_slice      = 39
GATES_korat_ptw      = 86
GATES_ptw_slice_1ghz = 39
GATES_korat_ptw_1ghz = 86
GATES_ptw_slice_b0   = 40
GATES_korat_ptw_b0   = 121
GATES_ptw_slice_c0   = 52
GATES_korat_ptw_c0   = 123

# A grade's scan_en rule comes from its own constraints
OWN_SCAN_GRADE   = $(if $(GRADE), --grade $(GRADE))

# A0 is judged against the spare target, with the listed misses of the
# pending list. After the A1 changes the spares left are only reported.
OWN_SPARE_MODE  ?= --misses signoff/pending

OWN_CHECKS = floorplan scan_shift flat_func_SS flat_func_FF flat_shift_SS flat_shift_FF vt_share xcheck \
  gate_enables spares
OWN_SLICE_LINES = $(foreach check,$(OWN_CHECKS),$(OWN_BUILD)/ptw_slice/$(check).txt)
OWN_TOP_LINES   = $(foreach check,$(OWN_CHECKS),$(OWN_BUILD)/korat_ptw/$(check).txt)

.PHONY: own-checks-slice own-checks-top own-force
own-force:

# -----------------------------------------------------------------------------
# One line a check
# -----------------------------------------------------------------------------
# $(1): command, $(2): filter that reduces its log to a result line. A check
# passes only on exit status 0 with a PASS line, so a crash, a time-out or a
# missing report reads as FAIL.
define own_run
	@mkdir -p $(dir $@)
	@cd $(PROJECT_ROOT) && ( $(1) ) > $@.log 2>&1; status=$$?; \
	  line=$$($(2) < $@.log | tail -n 1); \
	  case "$$status:$$line" in \
	    0:PASS*|0:MISS*|*:FAIL*) ;; \
	    *) line="FAIL  $(basename $(notdir $@)): exit status $$status $$line" ;; \
	  esac; \
	  echo "$$line" > $@; echo "$$line"
endef

own_result = grep -E '^(PASS|FAIL) '

# A listed miss prints MISS, which the release summary shows as open
own_spares = grep -E '^(PASS|FAIL|MISS) '

own_floorplan = awk '/^FAIL/ && !failed { failed = $$0; sub(/^FAIL +/, "", failed); gsub(/  +/, " ", failed) } \
  /^PASS/ { passed++ } \
  END { if (failed) print "FAIL  floorplan: " failed; else if (passed) print "PASS  floorplan: " passed " checks" }'

# $(1): bench name
own_xcheck = sed -n 's/^\(PASS\|FAIL\) \($(1)\)\(.*\)/\1  four-state reset: \2\3/p'

# $(1): top, $(2): netlists, $(3): parasitics, $(4): level
own_flat = FLAT_TOP=$(1) FLAT_NETLISTS="$(2)" FLAT_SPEF="$(3)" \
  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
  FLAT_SDC=constraints/$(1)$(GRADE_TAG).$(word 1,$(subst _, ,$*)).sdc FLAT_WORK=$(OWN_BUILD)/$(4)/flat \
  timeout 3600 sta -no_init -exit scripts/flat_timing.tcl

# =============================================================================
# Slice
# =============================================================================
own-checks-slice: $(OWN_SLICE_LINES)
	@cat $^ > $(OWN_BUILD)/ptw_slice.txt
	@echo "Own checks of ptw_slice:"; cat $(OWN_BUILD)/ptw_slice.txt
	@! grep -q '^FAIL' $(OWN_BUILD)/ptw_slice.txt

$(OWN_BUILD)/ptw_slice/floorplan.txt: own-force
	$(call own_run,python3 scripts/check_floorplan.py ptw_slice$(GRADE_TAG) $(OWN_SLICE_PLACED),$(own_floorplan))

$(OWN_BUILD)/ptw_slice/scan_shift.txt: own-force
	$(call own_run,python3 scripts/scan_shift.py ptw_slice $(OWN_SLICE_FINAL)/ptw_slice.v \
	  --threads $(OWN_THREADS) --work $(OWN_BUILD)/ptw_slice/scan_shift$(OWN_SCAN_GRADE),$(own_result))

$(OWN_BUILD)/ptw_slice/flat_%.txt: own-force
	$(call own_run,$(call own_flat,ptw_slice,$(OWN_SLICE_FINAL)/ptw_slice.v,- $(OWN_SLICE_FINAL)/ptw_slice.spef,ptw_slice),$(own_result))

$(OWN_BUILD)/ptw_slice/vt_share.txt: own-force
	$(call own_run,python3 scripts/check_vt_share.py $(OWN_SLICE_FINAL)/ptw_slice.def,$(own_result))

$(OWN_BUILD)/ptw_slice/gate_enables.txt: own-force
	$(call own_run,python3 scripts/check_gate_enables.py $(OWN_SLICE_FINAL)/ptw_slice.v \
	  --expect $(GATES_ptw_slice$(GRADE_TAG)),$(own_result))

$(OWN_BUILD)/ptw_slice/spares.txt: own-force
	$(call own_run,python3 scripts/check_spares.py ptw_slice $(OWN_SLICE_FINAL)/ptw_slice.def \
	  $(OWN_SLICE_FINAL)/ptw_slice.v --config ptw_slice$(GRADE_TAG) $(OWN_SPARE_MODE),$(own_spares))

# Each level runs only its own bench and keeps its logs apart, because the
# two rules can run at once. XCHECK_SLICE_LIST and XCHECK_TOP_LIST replace
# the file lists.
$(OWN_BUILD)/ptw_slice/xcheck.txt: own-force
	$(call own_run,XCHECK_LOGS=$(OWN_BUILD)/ptw_slice/xcheck $(OWN_XCHECK_LISTS) \
	  sh tools/xcheck.sh ptw_slice,$(call own_xcheck,ptw_slice_xcheck_tb))

# =============================================================================
# Top
# =============================================================================
# The slices' parasitics are read once for each instance.
OWN_TOP_SPEF = - $(OWN_TOP_FINAL)/korat_ptw.spef \
  $(foreach slice,0 1 2 3,u_slice$(slice) $(OWN_TOP_SLICE)/ptw_slice.spef)

own-checks-top: $(OWN_TOP_LINES)
	@cat $^ > $(OWN_BUILD)/korat_ptw.txt
	@echo "Own checks of korat_ptw:"; cat $(OWN_BUILD)/korat_ptw.txt
	@! grep -q '^FAIL' $(OWN_BUILD)/korat_ptw.txt

$(OWN_BUILD)/korat_ptw/floorplan.txt: own-force
	$(call own_run,SLICE_VIEWS=$(OWN_TOP_VIEWS) python3 scripts/check_floorplan.py korat_ptw$(GRADE_TAG) $(OWN_TOP_PLACED),$(own_floorplan))

$(OWN_BUILD)/korat_ptw/scan_shift.txt: own-force
	$(call own_run,python3 scripts/scan_shift.py korat_ptw $(OWN_TOP_FINAL)/korat_ptw.v \
	  --block $(OWN_TOP_SLICE)/ptw_slice.v --threads $(OWN_THREADS) \
	  --work $(OWN_BUILD)/korat_ptw/scan_shift$(OWN_SCAN_GRADE),$(own_result))

$(OWN_BUILD)/korat_ptw/flat_%.txt: own-force
	$(call own_run,$(call own_flat,korat_ptw,$(OWN_TOP_FINAL)/korat_ptw.v $(OWN_TOP_SLICE)/ptw_slice.v,$(OWN_TOP_SPEF),korat_ptw),$(own_result))

$(OWN_BUILD)/korat_ptw/vt_share.txt: own-force
	$(call own_run,python3 scripts/check_vt_share.py $(OWN_TOP_FINAL)/korat_ptw.def $(OWN_TOP_SLICE)/ptw_slice.def,$(own_result))

$(OWN_BUILD)/korat_ptw/gate_enables.txt: own-force
	$(call own_run,python3 scripts/check_gate_enables.py $(OWN_TOP_FINAL)/korat_ptw.v \
	  --expect $(GATES_korat_ptw$(GRADE_TAG)),$(own_result))

$(OWN_BUILD)/korat_ptw/spares.txt: own-force
	$(call own_run,python3 scripts/check_spares.py korat_ptw $(OWN_TOP_FINAL)/korat_ptw.def \
	  $(OWN_TOP_FINAL)/korat_ptw.v --block $(OWN_TOP_SLICE)/ptw_slice.v --lef $(OWN_TOP_SLICE)/ptw_slice.lef \
	  --config korat_ptw$(GRADE_TAG) $(OWN_SPARE_MODE),$(own_spares))

$(OWN_BUILD)/korat_ptw/xcheck.txt: own-force
	$(call own_run,XCHECK_LOGS=$(OWN_BUILD)/korat_ptw/xcheck $(OWN_XCHECK_LISTS) \
	  sh tools/xcheck.sh korat_ptw,$(call own_xcheck,korat_ptw_xcheck_tb))

# =============================================================================
# Bad inputs
# =============================================================================
# The gate check on netlists of tests/cases: the good one must pass and
# each of the others must fail.
.PHONY: gate-enable-cases
gate-enable-cases:
	python3 scripts/check_gate_enables.py tests/cases/gate_enables/good.v --expect 1
	for case in tied_low inverted other_input no_gate; do \
	  if python3 scripts/check_gate_enables.py tests/cases/gate_enables/$$case.v; then \
	    echo "FAIL  gate check passed the bad input $$case.v"; exit 1; fi; \
	done
	if python3 scripts/check_gate_enables.py tests/cases/gate_enables/good.v --expect 2; then \
	  echo "FAIL  gate check passed a netlist short of its gates"; exit 1; fi
	@echo "PASS  gate check rejects every bad input"

# The spare check on the small layouts of tests/cases: the good one must
# pass, each bad one fail for its own reason, and a listed miss hold only at
# its figure.
.PHONY: spare-cases
spare-cases:
	sh tests/cases/spares/run_cases.sh

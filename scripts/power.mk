# =============================================================================
# power.mk  Cells' power and clock gating of sign-off runs
# =============================================================================
# The figures of runs/power_baseline.rst come from these targets:
#   make power-cases     every bad input of tests/cases/cells_power rejected
#   make power-study     power of both levels on the random bench runs
#   make power-records   cells' power and clock gates of the four runs
# power-records reads release 1.0's sign-off runs in POWER_RELEASE (those of
# make signoff by default) and the study runs that power-study leaves in
# build/signoff.

POWER_RECORDS  = $(PROJECT_ROOT)/build/power
POWER_CASES    = tests/cases/cells_power
POWER_RELEASE ?= $(PROJECT_ROOT)/build/signoff
POWER_THREADS ?= 4
STUDY_SLICE    = build/signoff/study_ptw_slice_random
STUDY_TOP      = build/signoff/study_korat_ptw_random

.PHONY: power-cases power-study power-records

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each file's level is the start of its name. The good files must pass, and
# every other file, and a report that does not exist, must fail with a FAIL
# line.
POWER_GOOD = $(POWER_CASES)/slice_good.tsv $(POWER_CASES)/top_good.tsv
POWER_BAD  = $(filter-out $(POWER_GOOD),$(wildcard $(POWER_CASES)/*.tsv)) $(POWER_CASES)/slice_missing.tsv

# $(1): case, $(2): command
power_case = out=$$($(2) 2>&1); status=$$?; \
  case "$(1):$$status" in \
    good:0) echo "PASS  accepted $$case" ;; \
    bad:0) echo "FAIL  accepted $$case"; failed=1 ;; \
    bad:*) echo "PASS  rejected $$case: $$(echo "$$out" | grep '^FAIL' | sed 's/^FAIL *//')"; \
           echo "$$out" | grep -q '^FAIL' || failed=1 ;; \
    *) echo "FAIL  rejected $$case: $$out"; failed=1 ;; \
  esac

power-cases:
	@cd $(PROJECT_ROOT) && failed=0; \
	for case in $(POWER_GOOD); do level=$$(basename $$case | cut -d_ -f1); \
	  $(call power_case,good,python3 scripts/cells_power.py $$case --level $$level); done; \
	for case in $(POWER_BAD); do level=$$(basename $$case | cut -d_ -f1); \
	  $(call power_case,bad,python3 scripts/cells_power.py $$case --level $$level); done; \
	case=$(POWER_CASES)/slice_other.v; \
	$(call power_case,bad,python3 scripts/cells_power.py $(POWER_CASES)/slice_good.tsv --level slice --netlist $$case); \
	case=$(POWER_CASES)/slice_good.v; \
	$(call power_case,good,python3 scripts/cells_power.py $(POWER_CASES)/slice_good.tsv --level slice --netlist $$case); \
	for case in $(POWER_CASES)/gates_*.tcl; do \
	  kind=$$(case $$case in *gates_good.tcl) echo good ;; *) echo bad ;; esac); \
	  $(call power_case,$$kind,python3 scripts/gate_activity.py $$case $(POWER_CASES)/slice_good.tsv --level slice); done; \
	[ $$failed -eq 0 ] && echo "PASS  power cases" || { echo "FAIL  power cases"; exit 1; }

# -----------------------------------------------------------------------------
# Random runs
# -----------------------------------------------------------------------------
# The slice goes first, because the top's configuration carries its figure.
power-study:
	$(SIGNOFF) run signoff/study/ptw_slice_random.toml --only power -j $(POWER_THREADS) --out $(STUDY_SLICE)
	$(SIGNOFF) run signoff/study/korat_ptw_random.toml --only power -j $(POWER_THREADS) --out $(STUDY_TOP)

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------
# $(1): run folder, $(2): level, $(3): record name
define power_record
	python3 scripts/cells_power.py $(1)/power/instances.tsv --level $(2) --netlist $(1)/layout/final.v \
	  --report $(1)/report.json --json $(POWER_RECORDS)/$(3).json --csv $(POWER_RECORDS)/$(3).csv \
	  > $(POWER_RECORDS)/$(3).txt || { cat $(POWER_RECORDS)/$(3).txt; exit 1; }
	python3 scripts/gate_activity.py $(1)/activity/activity.tcl $(1)/power/instances.tsv --level $(2) \
	  --netlist $(1)/layout/final.v --csv $(POWER_RECORDS)/$(3)_gates.csv \
	  > $(POWER_RECORDS)/$(3)_gates.txt || { cat $(POWER_RECORDS)/$(3)_gates.txt; exit 1; }

endef

power-records:
	mkdir -p $(POWER_RECORDS)
	$(call power_record,$(POWER_RELEASE)/ptw_slice,slice,slice_hits)
	$(call power_record,$(POWER_RELEASE)/korat_ptw,top,top_workload)
	$(call power_record,$(STUDY_SLICE),slice,slice_random)
	$(call power_record,$(STUDY_TOP),top,top_random)
	python3 scripts/cells_power.py $(STUDY_SLICE)/power/instances.tsv --level slice \
	  --netlist $(STUDY_SLICE)/layout/final.v --baseline $(POWER_RECORDS)/slice_hits.json | sed -n '/^Against/,$$p'
	python3 scripts/cells_power.py $(STUDY_TOP)/power/instances.tsv --level top \
	  --netlist $(STUDY_TOP)/layout/final.v --baseline $(POWER_RECORDS)/top_workload.json | sed -n '/^Against/,$$p'

# ============================================================================
# Makefile  Build, check and hand-off targets of Korat-PTW
# ============================================================================

PROJECT_ROOT := $(abspath .)
SIGNOFF      ?= signoff

include eco/eco.mk
include tools/tools.mk
include tools/handoff.mk
include model/model.mk
include scripts/own_checks.mk
include scripts/records.mk
include scripts/power.mk

ALL_RTL = rtl/ptw_pkg.sv $(filter-out rtl/ptw_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A revision's own module copies take the place of release 1.0's, and C0's
# those of B0 (GRADE_BASE, eco/eco.mk)
ifneq ($(GRADE),)
ALL_RTL := $(foreach file,$(ALL_RTL),$(firstword $(wildcard rtl/$(GRADE)/$(notdir $(file)) \
  $(GRADE_BASE:%=rtl/%/$(notdir $(file)))) $(file)))
endif

# Speed grades and revisions beside release 1.0
GRADES = 1ghz b0 c0

# These targets set GRADE for their own steps
ifneq ($(GRADE),)
ifneq ($(filter signoff signoff-released ci ci-rtl ci-layout signoff-a0 $(GRADES:%=signoff-%) $(GRADES:%=record-%) $(GRADES:%=ci-%) $(GRADES:%=ci-layout-%),$(MAKECMDGOALS)),)
$(error $(filter signoff ci signoff-% record-% ci-%,$(MAKECMDGOALS)) sets GRADE itself, so run it without GRADE)
endif
endif

.PHONY: ci ci-rtl ci-layout lint bench early check-floorplan $(GRADES:%=ci-%) $(GRADES:%=ci-layout-%)

# ============================================================================
# Continuous integration
# ============================================================================
# Five lanes side by side, each a serial make in its own build folders: the
# RTL lane with lint, benches, mutants, coverage and the check cases of every
# design, and one layout lane a design through placement, its equivalence
# check and the constraint checks of both levels. The RTL lane keeps its
# sign-off runs in sequence, because a coverage bench built beside a mutant
# bench once stopped it with "Text file busy". Each lane's output is printed
# as a block when it ends, and -k lets every lane finish after a failure.
CI_LANES = ci-rtl ci-layout $(GRADES:%=ci-layout-%)

ci:
	$(MAKE) -k -j$(words $(CI_LANES)) --output-sync=recurse $(CI_LANES)

ci-rtl:
	$(MAKE) -j1 lint bench gate-enable-cases power-cases spare-cases regfile-model-cases regfile-wrapper-cases
	$(MAKE) -j1 GRADE=b0 lint bench
	$(MAKE) -j1 GRADE=c0 lint bench

ci-layout:
	$(MAKE) -j1 eco-copies $(FLOW_CI_TARGETS) early

lint:
	verilator --lint-only -Wall lint/waivers.vlt $(ALL_RTL) tb/models/*.sv --top-module korat_ptw

# Coverage runs from RTL freeze on, mutants once both benches pass
bench:
	$(SIGNOFF) run signoff/ptw_slice$(GRADE_TAG).toml --only lock,design,bench,mutants -j $(THREADS)
	$(SIGNOFF) run signoff/ptw_slice$(GRADE_TAG).toml --only coverage -j $(THREADS) --out build/signoff/ptw_slice$(GRADE_TAG)_coverage
	$(SIGNOFF) run signoff/korat_ptw$(GRADE_TAG).toml --only lock,design,bench,mutants -j $(THREADS)
	$(SIGNOFF) run signoff/korat_ptw$(GRADE_TAG).toml --only coverage -j $(THREADS) --out build/signoff/korat_ptw$(GRADE_TAG)_coverage

# The early checks have folders of their own, so that they can run beside
# the benches of the same level
early: place-slice views-slice place-top
	$(SIGNOFF) run signoff/ptw_slice$(GRADE_TAG).toml --out build/signoff/ptw_slice$(GRADE_TAG)_early \
	  --early $(SLICE_DIR)/orfs/results/asap7/ptw_slice/base/3_5_place_dp.def
	$(SIGNOFF) run signoff/korat_ptw$(GRADE_TAG).toml --out build/signoff/korat_ptw$(GRADE_TAG)_early \
	  -D slice_views=$(TOP_SLICE_VIEWS) --early $(TOP_DIR)/orfs/results/asap7/korat_ptw/base/3_5_place_dp.def

# A grade's part of CI. B0 and C0 have RTL of their own, so their lint,
# benches, mutants and coverage run too, and the A1 copies of every release
# are made again. In make ci the RTL part runs in the RTL lane and the rest in
# the grade's layout lane.
GRADE_CI_TARGETS = place-slice eqcheck-slice place-top early
GRADE_CI_RTL_b0  = lint bench
GRADE_CI_RTL_c0  = lint bench

$(GRADES:%=ci-%): ci-%:
	$(MAKE) GRADE=$* $(GRADE_CI_RTL_$*) eco-copies $(GRADE_CI_TARGETS)

$(GRADES:%=ci-layout-%): ci-layout-%:
	$(MAKE) -j1 GRADE=$* eco-copies $(GRADE_CI_TARGETS)

# The register file's model on its own cases: the good case passes, a read
# and a write in one cycle and a wrong expectation each fail
.PHONY: regfile-model-cases
regfile-model-cases:
	sh tests/cases/regfile_model/run_cases.sh

# C0's array wrapper on its own bench: the wrapper passes, and the two
# wrapper mutants that the locked benches leave alive each fail
.PHONY: regfile-wrapper-cases
regfile-wrapper-cases:
	sh tests/cases/regfile_wrapper/run_cases.sh

# ============================================================================
# Sign-off of every level
# ============================================================================
# One design of both levels from RTL to GDS, then two lanes side by side. The first
# runs the sign-off command at the release bars on A0 and A1 of both levels,
# one whole run at a time and each slice ahead of its top, since the top's
# levels check reads the slice's run. The second builds A1 and runs the own
# checks of A0 and A1, the GDS comparison, the hand-off views and the
# pictures. The flow keeps THREADS, since its results repeat only at a fixed
# count, and the sign-off runs take the cores that are left.
# A grade or revision does the same with GRADE set, in its own build folders,
# and its steps carry its name.
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?= --release
PICTURES      = $(PROJECT_ROOT)/build/pictures$(GRADE_TAG)
PICTURE_FLOW  = $(if $(GRADE), --flow $(FLOW_BUILD))
GDS_XOR       = build/gds_xor$(GRADE_TAG)

OWN_A1 = OWN_BUILD=$(PROJECT_ROOT)/build/own_checks$(GRADE_TAG)_a1 \
  OWN_SLICE_FINAL=$(SLICE_A1_FINAL) OWN_TOP_FINAL=$(TOP_A1_FINAL) OWN_TOP_VIEWS=$(SLICE_A1_FINAL) OWN_SPARE_MODE=--report \
  XCHECK_SLICE_LIST=$(ECO_FOLDER)/a1/src/xcheck_slice.f XCHECK_TOP_LIST=$(ECO_FOLDER)/a1/src/xcheck_top.f

A1_STAGES = eco-copies eco-slice views-slice-a1 synth-slice-a1 eqcheck-slice-a1 \
  eco-top synth-top-a1 eqcheck-top-a1

# Each step leaves its log and exit status in build/release, and the summary
# fails on a status that is not zero or is missing, so that one failure stops
# no other step of the run.
RELEASE       = $(PROJECT_ROOT)/build/release
RELEASE_STEPS = signoff_ptw_slice signoff_korat_ptw signoff_ptw_slice_a1 signoff_korat_ptw_a1 \
  a1_stages own_checks_a0 own_checks_a1 gds_xor handoff pictures

SUMMARY_STEPS = $(RELEASE_STEPS:%=%$(GRADE_TAG))

# $(1): step, $(2): command
release_step = ( $(2) ) > $(RELEASE)/$(1)$(GRADE_TAG).log 2>&1; echo $$? > $(RELEASE)/$(1)$(GRADE_TAG).status; \
  echo "$(1)$(GRADE_TAG): exit status $$(cat $(RELEASE)/$(1)$(GRADE_TAG).status)"; tail -n 3 $(RELEASE)/$(1)$(GRADE_TAG).log

# A release compares its figures with runs/signoff.csv, which only a run
# without --release may write. After a change that moves the figures, the
# record target writes them from whole runs of all four configurations.
.PHONY: record $(GRADES:%=record-%)
record:
	$(SIGNOFF) run signoff/ptw_slice$(GRADE_TAG).toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/korat_ptw$(GRADE_TAG).toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/ptw_slice$(A1_TAG).toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/korat_ptw$(A1_TAG).toml --record -j $(SIGNOFF_JOBS)

$(GRADES:%=record-%): record-%:
	$(MAKE) GRADE=$* record

.PHONY: signoff signoff-lanes signoff-runs-a0 signoff-runs-a1 release-lane a1-stages
.PHONY: release-summary pictures gds-xor signoff-released $(GRADES:%=signoff-%)

# Every release: 1.0 to 1.4 from release 1.4's commit, then the designs of
# this tree, each with the walk mends, one after another. A failure stops no
# later design, and fails the target at the end.
TREE_DESIGNS = a0 1ghz c0

signoff:
	status=0; $(MAKE) -j1 signoff-released || status=1; \
	for design in $(TREE_DESIGNS); do $(MAKE) -j1 signoff-$$design || status=1; done; exit $$status

# Releases 1.0 to 1.4 keep the RTL that they were laid out with, which lacks
# the walk mends of this tree. They are rebuilt by make signoff of release
# 1.4's commit, checked out beside this tree, so that the sign-off command
# finds the same lock folder, and built in build/release_1.4.
RELEASED_COMMIT = 4676dc39752593b8df4942a8515ae463fe8c1f0d
RELEASED_TREE  ?= $(abspath $(PROJECT_ROOT)/..)/$(notdir $(PROJECT_ROOT))_release_1.4

signoff-released:
	-git worktree remove --force $(RELEASED_TREE)
	rm -rf $(RELEASED_TREE) $(PROJECT_ROOT)/build/release_1.4
	git worktree prune
	git worktree add --detach $(RELEASED_TREE) $(RELEASED_COMMIT)
	mkdir -p $(PROJECT_ROOT)/build/release_1.4
	ln -s $(PROJECT_ROOT)/build/release_1.4 $(RELEASED_TREE)/build
	$(MAKE) -C $(RELEASED_TREE) signoff

# One design alone, beside the steps of the other designs' last runs. A0 is
# the design without GRADE, and its steps carry no name.
signoff-a0:
	$(MAKE) -j1 GRADE= signoff-design

$(GRADES:%=signoff-%): signoff-%:
	$(MAKE) -j1 GRADE=$* signoff-design

.PHONY: signoff-a0 signoff-design
signoff-design:
	mkdir -p $(RELEASE) && rm -f $(SUMMARY_STEPS:%=$(RELEASE)/%.log) $(SUMMARY_STEPS:%=$(RELEASE)/%.status) \
	  $(RELEASE)/summary$(GRADE_TAG).txt
	$(MAKE) -j1 final-top abstract-slice views-slice
	$(MAKE) -j2 signoff-lanes
	$(MAKE) -j1 release-summary

signoff-lanes: signoff-runs-a1 release-lane

signoff-runs-a0:
	$(call release_step,signoff_ptw_slice,$(SIGNOFF) run signoff/ptw_slice$(GRADE_TAG).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS))
	$(call release_step,signoff_korat_ptw,$(SIGNOFF) run signoff/korat_ptw$(GRADE_TAG).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS))

signoff-runs-a1: signoff-runs-a0 a1-stages
	$(call release_step,signoff_ptw_slice_a1,$(SIGNOFF) run signoff/ptw_slice$(A1_TAG).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS))
	$(call release_step,signoff_korat_ptw_a1,$(SIGNOFF) run signoff/korat_ptw$(A1_TAG).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS))

release-lane: a1-stages
	$(call release_step,own_checks_a0,$(MAKE) -j1 own-checks-slice own-checks-top)
	$(call release_step,own_checks_a1,$(MAKE) -j1 own-checks-slice own-checks-top $(OWN_A1))
	$(call release_step,gds_xor,$(MAKE) -j1 gds-xor)
	$(call release_step,handoff,$(MAKE) -j1 handoff)
	$(call release_step,pictures,$(MAKE) -j1 pictures)

# A step that passed with a listed miss (a MISS line of the own checks) is
# open, with the miss as its reason, and does not fail the summary.
release-summary:
	@cd $(RELEASE) && status=0; for step in $(SUMMARY_STEPS); do \
	  if [ ! -s $$step.status ]; then line="FAIL  $$step: no status"; status=1; \
	  elif [ "$$(cat $$step.status)" = 0 ] && grep -q '^MISS ' $$step.log; then \
	    line="OPEN  $$step: $$(sed -n 's/^MISS  \([^;]*\);.*/\1/p' $$step.log | sort -u | paste -sd, - | sed 's/,/, /g')"; \
	  elif [ "$$(cat $$step.status)" = 0 ]; then line="PASS  $$step"; \
	  else line="FAIL  $$step: exit status $$(cat $$step.status)"; status=1; fi; \
	  echo "$$line"; done > summary$(GRADE_TAG).txt; cat summary$(GRADE_TAG).txt; exit $$status

a1-stages:
	$(call release_step,a1_stages,$(MAKE) -j1 $(A1_STAGES))

pictures:
	mkdir -p $(PICTURES)
	python3 scripts/layout_picture.py top $(PICTURES)/layout_top.png$(PICTURE_FLOW)
	python3 scripts/layout_picture.py slice $(PICTURES)/layout_slice.png$(PICTURE_FLOW)

gds-xor:
	mkdir -p $(GDS_XOR)
	python3 scripts/gds_xor.py $(SLICE_FINAL)/ptw_slice.gds $(SLICE_A1_FINAL)/ptw_slice.gds \
	  > $(GDS_XOR)/ptw_slice.txt; status=$$?; cat $(GDS_XOR)/ptw_slice.txt; exit $$status
	python3 scripts/gds_xor.py $(TOP_FINAL)/korat_ptw.gds $(TOP_A1_FINAL)/korat_ptw.gds \
	  > $(GDS_XOR)/korat_ptw.txt; status=$$?; cat $(GDS_XOR)/korat_ptw.txt; exit $$status

# ============================================================================
# Hand-off views
# ============================================================================
# Views of both levels, A0 and A1, in build/handoff. A level whose final
# folder is incomplete fails the target rather than being left out.
.PHONY: handoff
handoff: handoff-a0 handoff-a1

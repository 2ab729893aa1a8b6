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

ALL_RTL = rtl/ptw_pkg.sv $(filter-out rtl/ptw_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: ci lint bench early check-floorplan

# ============================================================================
# Continuous integration
# ============================================================================
# Sources and benches first, then the slice through placement and its
# equivalence check, then the constraint checks of both levels.
ci: lint bench $(FLOW_CI_TARGETS) early

lint:
	verilator --lint-only -Wall lint/waivers.vlt $(ALL_RTL) tb/models/*.sv --top-module korat_ptw

# Coverage runs from RTL freeze on, mutants once both benches pass. Coverage
# has a run of its own, since building its benches beside the mutants' once
# stopped a mutant bench with "Text file busy".
bench:
	$(SIGNOFF) run signoff/ptw_slice.toml --only lock,design,bench,mutants -j $(THREADS)
	$(SIGNOFF) run signoff/ptw_slice.toml --only coverage -j $(THREADS) --out build/signoff/ptw_slice_coverage
	$(SIGNOFF) run signoff/korat_ptw.toml --only lock,design,bench,mutants -j $(THREADS)
	$(SIGNOFF) run signoff/korat_ptw.toml --only coverage -j $(THREADS) --out build/signoff/korat_ptw_coverage

early: place-slice views-slice place-top
	$(SIGNOFF) run signoff/ptw_slice.toml --early $(SLICE_DIR)/orfs/results/asap7/ptw_slice/base/3_5_place_dp.def
	$(SIGNOFF) run signoff/korat_ptw.toml -D slice_views=$(TOP_SLICE_VIEWS) \
	  --early $(TOP_DIR)/orfs/results/asap7/korat_ptw/base/3_5_place_dp.def

# ============================================================================
# Sign-off of every level
# ============================================================================
# Both levels from RTL to GDS, the sign-off command at each level, slice
# first because the top's levels check reads its run, then the own checks
# and the layout pictures. The flow keeps THREADS, since its results repeat
# only at a fixed count, while the sign-off runs may take more.
SIGNOFF_JOBS ?= $(THREADS)
PICTURES      = $(PROJECT_ROOT)/build/pictures

.PHONY: signoff pictures
signoff:
	$(MAKE) final-top abstract-slice views-slice
	$(SIGNOFF) run signoff/ptw_slice.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/korat_ptw.toml --record -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks-slice own-checks-top
	$(MAKE) pictures

pictures:
	mkdir -p $(PICTURES)
	python3 scripts/layout_picture.py top $(PICTURES)/layout_top.png
	python3 scripts/layout_picture.py slice $(PICTURES)/layout_slice.png

# ============================================================================
# Hand-off views
# ============================================================================
# Views of both levels, A0 and A1, in build/handoff. A level whose final
# folder is incomplete fails the target rather than being left out.
.PHONY: handoff
handoff: handoff-a0 handoff-a1

# ============================================================================
# A1 metal-only respin
# ============================================================================
# Both changes on the A0 databases of this build folder, the sign-off of
# both A1 levels, the own checks on the A1 layouts and the GDS comparison
# below M1. The A0 sign-off must have run first.
OWN_A1 = OWN_BUILD=$(PROJECT_ROOT)/build/own_checks_a1 \
  OWN_SLICE_FINAL=$(SLICE_A1_FINAL) OWN_TOP_FINAL=$(TOP_A1_FINAL) OWN_TOP_VIEWS=$(SLICE_A1_FINAL) \
  XCHECK_SLICE_LIST=build/eco/a1/src/xcheck_slice.f XCHECK_TOP_LIST=build/eco/a1/src/xcheck_top.f

.PHONY: signoff-a1 gds-xor
signoff-a1:
	$(MAKE) eco-copies eco-slice views-slice-a1 synth-slice-a1 eqcheck-slice-a1 eco-top synth-top-a1 eqcheck-top-a1
	$(SIGNOFF) run signoff/ptw_slice_a1.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/korat_ptw_a1.toml --record -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks-slice own-checks-top $(OWN_A1)
	$(MAKE) gds-xor

gds-xor:
	mkdir -p build/gds_xor
	python3 scripts/gds_xor.py $(SLICE_FINAL)/ptw_slice.gds $(SLICE_A1_FINAL)/ptw_slice.gds \
	  > build/gds_xor/ptw_slice.txt; status=$$?; cat build/gds_xor/ptw_slice.txt; exit $$status
	python3 scripts/gds_xor.py $(TOP_FINAL)/korat_ptw.gds $(TOP_A1_FINAL)/korat_ptw.gds \
	  > build/gds_xor/korat_ptw.txt; status=$$?; cat build/gds_xor/korat_ptw.txt; exit $$status

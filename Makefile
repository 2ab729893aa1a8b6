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

# Coverage runs from RTL freeze on, mutants once both benches pass
bench:
	$(SIGNOFF) run signoff/ptw_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(SIGNOFF) run signoff/korat_ptw.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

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

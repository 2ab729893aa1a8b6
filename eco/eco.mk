# =============================================================================
# eco.mk  Patched copies of the project for the A1 changes
# =============================================================================
# A1 leaves the A0 sources as they are. Each change is a patch of the RTL and
# its tests, applied to a copy under build/eco: one copy a change, and the A1
# copy with both. The copies' design files name their own sources.

# A speed grade's copies go to a folder of their own. This file is read ahead
# of tools.mk, so the grade's tag is spelled out here.
ECO_GRADE   = $(if $(GRADE),_$(GRADE))
ECO_FOLDER  = build/eco$(ECO_GRADE)
ECO_BUILD   = $(PROJECT_ROOT)/$(ECO_FOLDER)
ECO_DESIGNS = designs/ptw_slice$(ECO_GRADE).json designs/korat_ptw$(ECO_GRADE).json
ECO_XCHECK  = $(foreach level,slice top,$(firstword $(wildcard tools/xcheck_$(level)$(ECO_GRADE).f) tools/xcheck_$(level).f))
# C0 builds on B0's module copies, so its copy holds both folders
GRADE_BASE  = $(if $(filter c0,$(GRADE)),b0)
ECO_SOURCES = $(sort $(wildcard rtl/*.sv $(if $(GRADE),rtl/$(GRADE)/*.sv) $(GRADE_BASE:%=rtl/%/*.sv) tb/*.sv tb/models/*.sv \
  $(ECO_DESIGNS) lint/*.vlt) $(ECO_XCHECK))

# B0 patches the module copies of its own where it has them (eco/b1). C0
# patches its own copy of the PDE cache (eco/c1) and takes B1's other patches.
ECO_REVISION = $(if $(filter b0,$(GRADE)),eco/b1,$(if $(filter c0,$(GRADE)),eco/c1 eco/b1))
eco_patch    = $(firstword $(wildcard $(ECO_REVISION:%=%/$(1))) eco/$(1))

ECO_COPIES_change1 = $(call eco_patch,change1_shared_pde.patch)
ECO_COPIES_change2 = $(call eco_patch,change2_poison.patch)
ECO_COPIES_a1      = $(ECO_COPIES_change1) $(ECO_COPIES_change2)
ECO_PATCHES        = $(ECO_COPIES_a1)

.PHONY: eco-copies
.PRECIOUS: $(ECO_BUILD)/%/copy.sum
eco-copies: $(foreach copy,change1 change2 a1,$(ECO_BUILD)/$(copy)/copy.done)

$(ECO_BUILD)/%/copy.sum: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_COPIES_$*),)

# -----------------------------------------------------------------------------
# Patches of a grade
# -----------------------------------------------------------------------------
# The patches change the release's design files. A grade's copy holds the
# grade's own, so its patches are copies with those names put in.
ECO_PATCH_ROOT = $(if $(GRADE),$(ECO_BUILD)/$*/patches,$(PROJECT_ROOT))

eco_grade_patches = rm -rf $(ECO_BUILD)/$*/patches && \
  for patch in $(ECO_COPIES_$*); do \
    mkdir -p $(ECO_BUILD)/$*/patches/$$(dirname $$patch) && \
    sed -e '/^\(diff\|---\|+++\) /s\#/designs/\(ptw_slice\|korat_ptw\)\.json\#/designs/\1$(ECO_GRADE).json\#g' \
    $$patch > $(ECO_BUILD)/$*/patches/$$patch || exit 1; \
  done

$(ECO_BUILD)/%/copy.done: $(ECO_BUILD)/%/copy.sum
	rm -rf $(ECO_BUILD)/$*/src
	mkdir -p $(ECO_BUILD)/$*/src
	cd $(PROJECT_ROOT) && cp -r --parents $(ECO_SOURCES) $(ECO_BUILD)/$*/src
	$(if $(GRADE),$(eco_grade_patches))
	for patch in $(ECO_COPIES_$*); do \
	  patch -d $(ECO_BUILD)/$*/src -p1 --no-backup-if-mismatch < $(ECO_PATCH_ROOT)/$$patch || exit 1; \
	done
	python3 eco/relocate.py $(ECO_BUILD)/$*/src $(ECO_FOLDER)/$*/src
	for list in $(ECO_XCHECK); do \
	  sed -e 's#^rtl/#$(ECO_FOLDER)/$*/src/rtl/#' -e 's#^tb/#$(ECO_FOLDER)/$*/src/tb/#' \
	      -e 's#^-y rtl#-y $(ECO_FOLDER)/$*/src/rtl#' -e 's#^-y tb/#-y $(ECO_FOLDER)/$*/src/tb/#' \
	      $$list > $(ECO_BUILD)/$*/src/$$(basename $$list $(ECO_GRADE).f | sed 's/\.f$$//').f || exit 1; \
	done
	touch $@

# =============================================================================
# eco.mk  Patched copies of the project for the A1 changes
# =============================================================================
# A1 leaves the A0 sources as they are. Each change is a patch of the RTL and
# its tests, applied to a copy under build/eco: one copy a change, and the A1
# copy with both. The copies' design files name their own sources.

ECO_BUILD   = $(PROJECT_ROOT)/build/eco
ECO_PATCHES = eco/change1_shared_pde.patch eco/change2_poison.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv designs/*.json lint/*.vlt) tools/xcheck_slice.f tools/xcheck_top.f)

ECO_COPIES_change1 = eco/change1_shared_pde.patch
ECO_COPIES_change2 = eco/change2_poison.patch
ECO_COPIES_a1      = $(ECO_PATCHES)

.PHONY: eco-copies
.PRECIOUS: $(ECO_BUILD)/%/copy.sum
eco-copies: $(foreach copy,change1 change2 a1,$(ECO_BUILD)/$(copy)/copy.done)

$(ECO_BUILD)/%/copy.sum: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_COPIES_$*),)

$(ECO_BUILD)/%/copy.done: $(ECO_BUILD)/%/copy.sum
	rm -rf $(ECO_BUILD)/$*/src
	mkdir -p $(ECO_BUILD)/$*/src
	cd $(PROJECT_ROOT) && cp -r --parents $(ECO_SOURCES) $(ECO_BUILD)/$*/src
	for patch in $(ECO_COPIES_$*); do \
	  patch -d $(ECO_BUILD)/$*/src -p1 --no-backup-if-mismatch < $(PROJECT_ROOT)/$$patch || exit 1; \
	done
	python3 eco/relocate.py $(ECO_BUILD)/$*/src build/eco/$*/src
	for list in tools/xcheck_slice.f tools/xcheck_top.f; do \
	  sed -e 's#^rtl/#build/eco/$*/src/rtl/#' -e 's#^tb/#build/eco/$*/src/tb/#' \
	      -e 's#^-y rtl#-y build/eco/$*/src/rtl#' -e 's#^-y tb/#-y build/eco/$*/src/tb/#' \
	      $$list > $(ECO_BUILD)/$*/src/$$(basename $$list) || exit 1; \
	done
	touch $@

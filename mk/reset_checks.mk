# the four-state reset check on the RTL of every level, and its failing case on each level's
# patched RTL. The base's check and failing case are check-reset and check-reset-bad
# (mk/checks.mk), the base metal level's metal1-check-reset; the range levels and the grade's
# levels have theirs here.
RESET_FAULT = tests/cases/reset_fault_valid_removed.patch

.PHONY: range-check-reset range-metal1-check-reset fast-check-reset range-fast-check-reset \
        range-check-reset-bad metal1-check-reset-bad range-metal1-check-reset-bad fast-check-reset-bad range-fast-check-reset-bad \
        reset-level

# $(call reset_level,design file,report,folder)
define reset_level
	mkdir -p $(3) && rm -f $(2)
	@test -f $(1) || { echo "FAIL  reset: $(1) is missing" | tee $(2); exit 1; }
	$(call reset_run,rtl,$(2),$(3),$(1))
endef

# the range's folders and design file follow the revision that mk/range.mk builds
range-check-reset: $(RANGE_SOURCES)/patched
	$(call reset_level,$(RANGE_DESIGN),$(RANGE_CHECKS)/reset.txt,$(RANGE_CHECKS)/reset)

range-metal1-check-reset: $(RANGE_METAL1_SOURCES)/patched
	$(call reset_level,eco/range-metal1/design.json,$(RANGE_METAL1_CHECKS)/reset.txt,$(RANGE_METAL1_CHECKS)/reset)

fast-check-reset: $(FAST_SOURCES)/patched
	$(call reset_level,eco/fast/design.json,$(FAST_CHECKS)/reset.txt,$(FAST_CHECKS)/reset)

range-fast-check-reset: $(RANGE_FAST_SOURCES)/patched
	$(call reset_level,eco/range-fast/design.json,$(RANGE_FAST_CHECKS)/reset.txt,$(RANGE_FAST_CHECKS)/reset)

# the failing case: a copy of the level's patched RTL loses the fault queue's reset of
# fault_valid, and the check must fail on that output
# $(call reset_bad,design file,patched sources,folder)
define reset_bad
	rm -rf $(3) && mkdir -p $(3)/tree
	cp -r $(2)/rtl $(3)/tree/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(3)/tree < $(RESET_FAULT)
	python3 -c 'import json, sys; d = json.load(open("$(1)")); d["files"] = [f.replace("$(2)/rtl/", "$(3)/tree/rtl/") for f in d["files"]]; json.dump(d, open("$(3)/design.json", "w"))'
	! $(MAKE) --no-print-directory reset-level RESET_DESIGN=$(3)/design.json RESET_REPORT=$(3)/reset.txt RESET_FOLDER=$(3)/sim > $(3)/run.log 2>&1
	grep -q 'RESET FAIL fault_valid' $(3)/reset.txt
	@echo "the reset check fails on $(2) without the reset of fault_valid"
endef

reset-level:
	$(call reset_level,$(RESET_DESIGN),$(RESET_REPORT),$(RESET_FOLDER))

range-check-reset-bad: $(RANGE_SOURCES)/patched
	$(call reset_bad,$(RANGE_DESIGN),$(RANGE_SOURCES),$(RANGE_CHECKS)/bad/reset)

metal1-check-reset-bad: $(METAL1_SOURCES)/patched
	$(call reset_bad,eco/metal1/design.json,$(METAL1_SOURCES),$(METAL1_CHECKS)/bad/reset)

range-metal1-check-reset-bad: $(RANGE_METAL1_SOURCES)/patched
	$(call reset_bad,eco/range-metal1/design.json,$(RANGE_METAL1_SOURCES),$(RANGE_METAL1_CHECKS)/bad/reset)

fast-check-reset-bad: $(FAST_SOURCES)/patched
	$(call reset_bad,eco/fast/design.json,$(FAST_SOURCES),$(FAST_CHECKS)/bad/reset)

range-fast-check-reset-bad: $(RANGE_FAST_SOURCES)/patched
	$(call reset_bad,eco/range-fast/design.json,$(RANGE_FAST_SOURCES),$(RANGE_FAST_CHECKS)/bad/reset)

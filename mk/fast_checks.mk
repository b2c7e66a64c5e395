# own checks of the grade's two levels: the checks of release 1.2's levels, run by the rules of
# mk/checks.mk and mk/range_checks.mk in the grade's folders, on its layouts, constraints and
# sign-off runs. The floorplan check reads flow/config.mk, whose keys that it holds
# (utilization, halos, routing layers) the grade keeps.
FAST_SIGNOFF_OUT = build/signoff/pfu-fast
FAST_SLACK_OUT = build/signoff_fast_slack
RANGE_FAST_SIGNOFF_OUT = build/signoff/pfu-range-fast
RANGE_FAST_SLACK_OUT = build/signoff_range_fast_slack

FAST_CHECK_VARS = CHECKS=$(FAST_CHECKS) SIGNOFF_PARASITICS='build/{$(FAST_SIGNOFF_OUT:build/%=%),$(FAST_SLACK_OUT:build/%=%)}/parasitics' \
                  SIGNOFF_PARASITICS_REQUIRED=yes SIGNOFF_POWER=$(FAST_SIGNOFF_OUT) \
                  OWN_CHECKS="check-scan fast-check-reset check-cells check-clocks check-spares check-macro-duty report-enable-paths report-hold-buffers"
RANGE_FAST_CHECK_VARS = SIGNOFF_PARASITICS_REQUIRED=yes \
                        CHECKS=$(FAST_CHECKS) SIGNOFF_PARASITICS='build/{$(FAST_SIGNOFF_OUT:build/%=%),$(FAST_SLACK_OUT:build/%=%)}/parasitics' \
                        SIGNOFF_POWER=$(FAST_SIGNOFF_OUT) \
                        RANGE_OWN_CHECKS_BAD="range-fast-check-macros-bad range-check-spares-moved-bad range-check-reset-bad"

.PHONY: fast-own-checks fast-own-checks-bad range-fast-own-checks range-fast-own-checks-bad fast-check-floorplan \
        fast-equivalence-routed fast-slack range-fast-slack range-fast-check-macros-bad fast-ends-report

fast-own-checks: $(FAST_SOURCES)/patched
	@failed=0; \
	$(call fast_stage,$(FAST)/flow,eco/fast/config.mk,own-checks $(FAST_CHECK_VARS)) || failed=1; \
	$(MAKE) --no-print-directory fast-check-floorplan || { echo "fast-check-floorplan FAILED"; failed=1; }; \
	$(MAKE) --no-print-directory fast-equivalence-routed || { echo "fast-equivalence-routed FAILED"; failed=1; }; \
	test $$failed -eq 0

fast-own-checks-bad: $(FAST_SOURCES)/patched
	$(call fast_stage,$(FAST)/flow,eco/fast/config.mk,own-checks-bad $(FAST_CHECK_VARS) \
	  OWN_CHECKS_BAD="check-scan-bad fast-check-reset-bad check-clocks-bad check-clocks-other-bad check-spares-bad check-macro-duty-bad")

fast-check-floorplan: $(FAST_SOURCES)/patched
	$(call fast_stage,$(FAST)/flow,eco/fast/config.mk,check-floorplan)

fast-equivalence-routed: $(FAST_SOURCES)/patched
	$(call fast_stage,$(FAST)/flow,eco/fast/config.mk,equivalence-routed)

range-fast-own-checks: $(FAST_SOURCES)/patched $(RANGE_FAST_SOURCES)/patched
	@failed=0; \
	$(call range_fast_stage,range-own-checks $(RANGE_FAST_CHECK_VARS)) || failed=1; \
	$(MAKE) --no-print-directory range-fast-equivalence-routed || { echo "range-fast-equivalence-routed FAILED"; failed=1; }; \
	test $$failed -eq 0

range-fast-own-checks-bad: $(FAST_SOURCES)/patched $(RANGE_FAST_SOURCES)/patched
	$(call range_fast_stage,range-own-checks-bad $(RANGE_FAST_CHECK_VARS))

# the grade's macros stand elsewhere than release 1.2's, so its failing case moves the tag
# macro of way 1 one site east in a copy of the grade's base final DEF
range-fast-check-macros-bad: $(RANGE_FROM_DEF)
	mkdir -p $(RANGE_CHECKS)/bad
	python3 tests/cases/spares_faults.py --def $(RANGE_FROM_DEF) --move u_table.u_tag_way1.u_ram --write $(RANGE_CHECKS)/bad/macro_moved.def
	! python3 scripts/compare_macros.py --base $(RANGE_FROM_DEF) --def $(RANGE_CHECKS)/bad/macro_moved.def --macros $(MACROS) \
	  --spare-prefix $(SPARE_PREFIX) > $(RANGE_CHECKS)/bad/macros.txt
	grep -q 'FAIL  macro u_table.u_tag_way1.u_ram: moved' $(RANGE_CHECKS)/bad/macros.txt
	test $$(grep -c '^FAIL' $(RANGE_CHECKS)/bad/macros.txt) -eq 1

# sign-off's timing and electrical checks between layouts
fast-slack:
	signoff run signoff/pfu_fast.toml --only slack,electrical --out $(FAST_SLACK_OUT)

range-fast-slack:
	signoff run signoff/pfu_range_fast.toml --only slack,electrical --out $(RANGE_FAST_SLACK_OUT)

# the range's clock arrivals alone, against the grade's base
.PHONY: range-fast-check-clocks
range-fast-check-clocks: $(FAST_SOURCES)/patched $(RANGE_FAST_SOURCES)/patched
	$(call range_fast_stage,range-check-clocks $(RANGE_FAST_CHECK_VARS))

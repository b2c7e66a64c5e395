# own checks of release 1.5's four levels: the checks of release 1.2's levels, run by the rules
# of mk/checks.mk and mk/range_checks.mk in the repair's folders, on its layouts, constraints
# and sign-off runs, with the reset check on the repaired RTL
REPAIR_SIGNOFF_OUT = build/signoff/pfu-repair
REPAIR_SLACK_OUT = build/signoff_repair_slack
RANGE_REPAIR_SIGNOFF_OUT = build/signoff/pfu-range-repair
RANGE_REPAIR_SLACK_OUT = build/signoff_range_repair_slack
FAST_REPAIR_SIGNOFF_OUT = build/signoff/pfu-fast-repair
FAST_REPAIR_SLACK_OUT = build/signoff_fast_repair_slack
RANGE_FAST_REPAIR_SIGNOFF_OUT = build/signoff/pfu-range-fast-repair
RANGE_FAST_REPAIR_SLACK_OUT = build/signoff_range_fast_repair_slack

# $(call repair_check_vars,base sign-off folder,base slack folder,reset check)
repair_check_vars = SIGNOFF_PARASITICS='build/{$(1:build/%=%),$(2:build/%=%)}/parasitics' SIGNOFF_PARASITICS_REQUIRED=yes \
                    SIGNOFF_POWER=$(1) \
                    OWN_CHECKS="check-scan $(3) check-cells check-clocks check-spares check-macro-duty report-enable-paths report-hold-buffers"
REPAIR_CHECK_VARS = $(call repair_check_vars,$(REPAIR_SIGNOFF_OUT),$(REPAIR_SLACK_OUT),repair-check-reset)
FAST_REPAIR_CHECK_VARS = $(call repair_check_vars,$(FAST_REPAIR_SIGNOFF_OUT),$(FAST_REPAIR_SLACK_OUT),repair-check-reset)
REPAIR_BAD_CHECKS = check-scan-bad repair-check-reset-bad check-clocks-bad check-clocks-other-bad check-spares-bad check-macro-duty-bad
# the grade's macros stand elsewhere than release 1.2's, so its range moves a macro of a copy
# of its own base (mk/fast_checks.mk)
RANGE_REPAIR_BAD = range-check-macros-bad range-check-spares-moved-bad range-check-reset-bad
RANGE_FAST_REPAIR_BAD = range-fast-check-macros-bad range-check-spares-moved-bad range-check-reset-bad

.PHONY: repair-own-checks repair-own-checks-bad fast-repair-own-checks fast-repair-own-checks-bad \
        range-repair-own-checks range-repair-own-checks-bad range-fast-repair-own-checks range-fast-repair-own-checks-bad \
        repair-slack range-repair-slack fast-repair-slack range-fast-repair-slack \
        repair-check-reset repair-check-reset-bad

repair-own-checks: $(REPAIR_SOURCES)/patched
	@failed=0; \
	$(call repair_stage,own-checks $(REPAIR_CHECK_VARS)) || failed=1; \
	$(call repair_stage,check-floorplan) || { echo "check-floorplan FAILED"; failed=1; }; \
	$(call repair_stage,equivalence-routed) || { echo "equivalence-routed FAILED"; failed=1; }; \
	test $$failed -eq 0

repair-own-checks-bad: $(REPAIR_SOURCES)/patched
	$(call repair_stage,own-checks-bad $(REPAIR_CHECK_VARS) OWN_CHECKS_BAD="$(REPAIR_BAD_CHECKS)")

fast-repair-own-checks: $(REPAIR_SOURCES)/patched
	@failed=0; \
	$(call fast_repair_stage,own-checks $(FAST_REPAIR_CHECK_VARS)) || failed=1; \
	$(call fast_repair_stage,check-floorplan) || { echo "check-floorplan FAILED"; failed=1; }; \
	$(call fast_repair_stage,equivalence-routed) || { echo "equivalence-routed FAILED"; failed=1; }; \
	test $$failed -eq 0

fast-repair-own-checks-bad: $(REPAIR_SOURCES)/patched
	$(call fast_repair_stage,own-checks-bad $(FAST_REPAIR_CHECK_VARS) OWN_CHECKS_BAD="$(REPAIR_BAD_CHECKS)")

range-repair-own-checks: $(REPAIR_SOURCES)/patched $(RANGE_REPAIR_SOURCES)/patched
	@failed=0; \
	$(call range_repair_stage,range-own-checks $(REPAIR_CHECK_VARS)) || failed=1; \
	$(call range_repair_stage,range-equivalence-routed) || { echo "range-equivalence-routed FAILED"; failed=1; }; \
	test $$failed -eq 0

range-repair-own-checks-bad: $(REPAIR_SOURCES)/patched $(RANGE_REPAIR_SOURCES)/patched
	$(call range_repair_stage,range-own-checks-bad $(REPAIR_CHECK_VARS) RANGE_OWN_CHECKS_BAD="$(RANGE_REPAIR_BAD)")

range-fast-repair-own-checks: $(REPAIR_SOURCES)/patched $(RANGE_REPAIR_SOURCES)/patched
	@failed=0; \
	$(call range_fast_repair_stage,range-own-checks $(FAST_REPAIR_CHECK_VARS)) || failed=1; \
	$(call range_fast_repair_stage,range-equivalence-routed) || { echo "range-equivalence-routed FAILED"; failed=1; }; \
	test $$failed -eq 0

range-fast-repair-own-checks-bad: $(REPAIR_SOURCES)/patched $(RANGE_REPAIR_SOURCES)/patched
	$(call range_fast_repair_stage,range-own-checks-bad $(FAST_REPAIR_CHECK_VARS) RANGE_OWN_CHECKS_BAD="$(RANGE_FAST_REPAIR_BAD)")

# the four-state reset check on the repaired RTL, and its failing case. Both clocks of the
# base share one RTL. The range levels run range-check-reset on theirs (mk/reset_checks.mk).
repair-check-reset: $(REPAIR_SOURCES)/patched
	$(call reset_level,eco/repair/design.json,$(CHECKS)/reset.txt,$(CHECKS)/reset)

repair-check-reset-bad: $(REPAIR_SOURCES)/patched
	$(call reset_bad,eco/repair/design.json,$(REPAIR_SOURCES),$(CHECKS)/bad/reset)

# sign-off's timing and electrical checks between layouts
repair-slack:
	signoff run signoff/pfu_repair.toml --only slack,electrical --out $(REPAIR_SLACK_OUT)

range-repair-slack:
	signoff run signoff/pfu_range_repair.toml --only slack,electrical --out $(RANGE_REPAIR_SLACK_OUT)

fast-repair-slack:
	signoff run signoff/pfu_fast_repair.toml --only slack,electrical --out $(FAST_REPAIR_SLACK_OUT)

range-fast-repair-slack:
	signoff run signoff/pfu_range_fast_repair.toml --only slack,electrical --out $(RANGE_FAST_REPAIR_SLACK_OUT)

RANGE_CHECKS = $(RANGE)/checks
RANGE_OWN_CHECKS = range-check-scan range-check-reset range-check-cells range-check-clocks range-check-macros range-check-spares \
                   range-check-macro-duty range-report-enable-paths range-report-hold-buffers
RANGE_OWN_CHECKS_BAD = range-check-macros-bad range-check-spares-moved-bad range-check-reset-bad

# the base's recipes, given the range's layout, report folder and sign-off extraction
RANGE_SIGNOFF_OUT ?= build/signoff/pfu-range
RANGE_SLACK_OUT ?= build/signoff_range_slack
RANGE_CHECK_FILES = FINAL_DEF=$(RANGE_FINAL_DEF) CHECKS=$(RANGE_CHECKS) SIGNOFF_PARASITICS='build/{$(RANGE_SIGNOFF_OUT:build/%=%),$(RANGE_SLACK_OUT:build/%=%)}/parasitics' \
                    CTS_DEF=$(RANGE_RESULTS)/4_cts.def HOLD_LOGS=$(RANGE_LOGS) SIGNOFF_POWER=$(RANGE_SIGNOFF_OUT)

.PHONY: range-own-checks range-own-checks-bad $(RANGE_OWN_CHECKS) $(RANGE_OWN_CHECKS_BAD)

# every check runs, and the target fails when any fails
range-own-checks:
	@mkdir -p $(RANGE_CHECKS); failed=0; \
	for check in $(RANGE_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "$$check passed"; else echo "$$check FAILED"; failed=1; fi; \
	done; \
	grep -h -E '^(PASS|FAIL) ' $(addprefix $(RANGE_CHECKS)/,scan.txt reset.txt cells.txt clocks.txt macros.txt spares.txt) | tee $(RANGE_CHECKS)/summary.txt; \
	test $$failed -eq 0

range-own-checks-bad:
	@failed=0; \
	for check in $(RANGE_OWN_CHECKS_BAD); do \
	  if $(MAKE) --no-print-directory $$check; then echo "$$check failed as it must"; \
	  else echo "$$check: the bad case was not caught"; failed=1; fi; \
	done; \
	test $$failed -eq 0

range-check-macro-duty:
	mkdir -p $(RANGE_CHECKS)
	$(MAKE) --no-print-directory check-macro-duty $(RANGE_CHECK_FILES)

range-report-enable-paths: $(RANGE_FINAL_DEF)
	$(MAKE) --no-print-directory report-enable-paths $(RANGE_CHECK_FILES)

range-report-hold-buffers: $(RANGE_FINAL_DEF)
	$(MAKE) --no-print-directory report-hold-buffers $(RANGE_CHECK_FILES)

range-check-scan: $(RANGE_FINAL_DEF)
	rm -f $(RANGE_CHECKS)/scan.txt
	$(MAKE) --no-print-directory check-scan $(RANGE_CHECK_FILES)

# the range's mean arrival at the port registers is held to the base's, whose tables are
# written first. A base that fails its own skew check still gives its tables.
range-check-clocks: $(RANGE_FINAL_DEF)
	rm -f $(RANGE_CHECKS)/clocks.txt
	-$(MAKE) --no-print-directory check-clocks
	$(MAKE) --no-print-directory check-clocks $(RANGE_CHECK_FILES) \
	  CLOCK_OTHER="--other $(foreach corner,$(CORNER_NAMES),$(CHECKS)/clocks/$(corner).tsv)"

# SLVT share of the routed netlist, and utilization of the range netlist as the floorplan
# takes it with the spares of the final DEF, against the 54% at which the requirements
# expect the drop in the base's outline
range-check-cells: $(RANGE_FINAL_DEF)
	rm -f $(RANGE_CHECKS)/cells.txt
	$(MAKE) --no-print-directory $(RANGE_CHECKS)/pfu_final.v $(RANGE_CHECK_FILES)
	python3 scripts/cell_checks.py --netlist $(RANGE_CHECKS)/pfu_final.v --def $(RANGE_RESULTS)/2_floorplan.def \
	  --lef $(CHECK_LEFS) --utilization 54 --spares-def $(RANGE_FINAL_DEF) --spare-prefix $(SPARE_PREFIX) \
	  > $(RANGE_CHECKS)/cells.txt; status=$$?; cat $(RANGE_CHECKS)/cells.txt; exit $$status

# macros and spares: every one where the base has it
range-check-macros: $(BASE_FINAL_DEF) $(RANGE_FINAL_DEF)
	mkdir -p $(RANGE_CHECKS)
	python3 scripts/compare_macros.py --base $(BASE_FINAL_DEF) --def $(RANGE_FINAL_DEF) --macros $(MACROS) \
	  --spare-prefix $(SPARE_PREFIX) > $(RANGE_CHECKS)/macros.txt; status=$$?; cat $(RANGE_CHECKS)/macros.txt; exit $$status

range-check-spares: $(RANGE_FINAL_DEF)
	mkdir -p $(RANGE_CHECKS)
	$(call spare_check,$(RANGE_FINAL_DEF),$(RANGE_CHECKS)/spares.txt); status=$$?; cat $(RANGE_CHECKS)/spares.txt; exit $$status

# the bad case holds the base's macros with the tag macro of way 1 moved one site east and
# 2.16 um north. It holds no spares and is compared without them, since a base with
# spares would add a second fault.
range-check-macros-bad: $(RANGE_FROM_DEF)
	mkdir -p $(RANGE_CHECKS)/bad
	! python3 scripts/compare_macros.py --base $(RANGE_FROM_DEF) --def tests/cases/macro_moved.def --macros $(MACROS) \
	  > $(RANGE_CHECKS)/bad/macros.txt
	grep -q 'FAIL  macro u_table.u_tag_way1.u_ram: moved' $(RANGE_CHECKS)/bad/macros.txt
	test $$(grep -c '^FAIL' $(RANGE_CHECKS)/bad/macros.txt) -eq 1

# one spare of the base moved one site east
range-check-spares-moved-bad: $(RANGE_SPARES_FROM)
	mkdir -p $(RANGE_CHECKS)/bad
	python3 tests/cases/spares_faults.py --def $(RANGE_SPARES_FROM) --move $(SPARE_PREFIX)g07_BUFx2_1 \
	  --write $(RANGE_CHECKS)/bad/spare_moved.def
	! python3 scripts/compare_macros.py --base $(RANGE_SPARES_FROM) --def $(RANGE_CHECKS)/bad/spare_moved.def \
	  --macros $(MACROS) --spare-prefix $(SPARE_PREFIX) > $(RANGE_CHECKS)/bad/spare_moved.txt
	grep -q 'FAIL  spare $(SPARE_PREFIX)g07_BUFx2_1: moved' $(RANGE_CHECKS)/bad/spare_moved.txt
	test $$(grep -c '^FAIL' $(RANGE_CHECKS)/bad/spare_moved.txt) -eq 1

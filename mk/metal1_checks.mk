METAL1_CHECKS = $(METAL1)/checks
RANGE_METAL1_CHECKS = $(RANGE_METAL1)/checks
METAL1_FINAL_DEF = $(METAL1_RESULTS)/6_final.def
RANGE_METAL1_FINAL_DEF = $(RANGE_METAL1_RESULTS)/6_final.def
METAL1_DESIGN = eco/metal1/design.json

# The base's recipes, given a metal revision's layout, list and sign-off folders. A metal
# revision keeps release 1.2's cells, clock tree and hold buffers, so the enable paths
# before routing and the hold repair's logs are those of the release's own flow.
METAL1_CHECK_FILES = FINAL_DEF=$(METAL1_FINAL_DEF) CHECKS=$(METAL1_CHECKS) SPARE_LIST=eco/metal1_base.list \
                     SIGNOFF_PARASITICS='build/{signoff/pfu-metal1,signoff_metal1_slack}/parasitics' \
                     SIGNOFF_PARASITICS_REQUIRED=yes SIGNOFF_POWER=build/signoff/pfu-metal1 \
                     CTS_DEF=$(RESULTS)/4_cts.def HOLD_LOGS=$(LOGS)
RANGE_METAL1_CHECK_FILES = FINAL_DEF=$(RANGE_METAL1_FINAL_DEF) CHECKS=$(RANGE_METAL1_CHECKS) SPARE_LIST=eco/metal1_range.list \
                           SIGNOFF_PARASITICS='build/{signoff/pfu-range-metal1,signoff_range_metal1_slack}/parasitics' \
                           SIGNOFF_PARASITICS_REQUIRED=yes SIGNOFF_POWER=build/signoff/pfu-range-metal1 \
                           CTS_DEF=$(RANGE_RESULTS)/4_cts.def HOLD_LOGS=$(RANGE_LOGS)

METAL1_OWN_CHECKS = metal1-check-scan metal1-check-reset metal1-check-cells metal1-check-clocks metal1-check-spares \
                    metal1-check-macro-duty metal1-report-enable-paths metal1-report-hold-buffers metal1-check-base-layers \
                    metal1-equivalence-routed metal1-report
METAL1_OWN_CHECKS_BAD = metal1-check-spares-bad metal1-check-spares-ties-bad metal1-check-scan-bad metal1-check-scan-cut-bad \
                        metal1-check-clocks-bad metal1-check-clocks-other-bad metal1-check-clocks-missing-bad \
                        metal1-check-macro-duty-bad metal1-check-base-layers-bad metal1-check-reset-bad
RANGE_METAL1_OWN_CHECKS = range-metal1-check-scan range-metal1-check-reset range-metal1-check-cells range-metal1-check-clocks range-metal1-check-macros \
                          range-metal1-check-spares range-metal1-check-macro-duty range-metal1-report-enable-paths \
                          range-metal1-report-hold-buffers range-metal1-check-base-layers range-metal1-equivalence-routed \
                          range-metal1-report
RANGE_METAL1_OWN_CHECKS_BAD = range-metal1-check-spares-bad range-metal1-check-scan-bad range-metal1-check-clocks-missing-bad \
                              range-metal1-check-base-layers-bad range-metal1-check-reset-bad

.PHONY: metal1-own-checks metal1-own-checks-bad range-metal1-own-checks range-metal1-own-checks-bad \
        $(METAL1_OWN_CHECKS) $(METAL1_OWN_CHECKS_BAD) $(RANGE_METAL1_OWN_CHECKS) $(RANGE_METAL1_OWN_CHECKS_BAD) \
        supply-layers-cases scan-spare-moved

# every check runs, and the target fails when any fails
# $(call own_checks_loop,checks,folder,reports)
define own_checks_loop
	@mkdir -p $(2); failed=0; \
	for check in $(1); do \
	  if $(MAKE) --no-print-directory $$check; then echo "$$check passed"; else echo "$$check FAILED"; failed=1; fi; \
	done; \
	grep -h -E '^(PASS|FAIL) ' $(addprefix $(2)/,$(3)) | tee $(2)/summary.txt; \
	test $$failed -eq 0
endef

# every failing case must fail, each for its own reason
# $(call bad_cases_loop,cases)
define bad_cases_loop
	@failed=0; \
	for check in $(1); do \
	  if $(MAKE) --no-print-directory $$check; then echo "$$check failed as it must"; \
	  else echo "$$check: the bad case was not caught"; failed=1; fi; \
	done; \
	test $$failed -eq 0
endef

metal1-own-checks:
	$(call own_checks_loop,$(METAL1_OWN_CHECKS),$(METAL1_CHECKS),scan.txt reset.txt cells.txt clocks.txt spares.txt base_layers.txt)

range-metal1-own-checks:
	$(call own_checks_loop,$(RANGE_METAL1_OWN_CHECKS),$(RANGE_METAL1_CHECKS),scan.txt reset.txt cells.txt clocks.txt macros.txt spares.txt base_layers.txt)

metal1-own-checks-bad:
	$(call bad_cases_loop,$(METAL1_OWN_CHECKS_BAD))

range-metal1-own-checks-bad:
	$(call bad_cases_loop,$(RANGE_METAL1_OWN_CHECKS_BAD))

# base metal revision
metal1-check-scan:
	rm -f $(METAL1_CHECKS)/scan.txt
	$(MAKE) --no-print-directory check-scan $(METAL1_CHECK_FILES)

metal1-check-cells:
	rm -f $(METAL1_CHECKS)/cells.txt
	$(MAKE) --no-print-directory check-cells $(METAL1_CHECK_FILES)

metal1-check-clocks:
	rm -f $(METAL1_CHECKS)/clocks.txt
	$(MAKE) --no-print-directory check-clocks $(METAL1_CHECK_FILES)

metal1-check-spares:
	rm -f $(METAL1_CHECKS)/spares.txt
	$(MAKE) --no-print-directory check-spares $(METAL1_CHECK_FILES)

metal1-check-macro-duty:
	mkdir -p $(METAL1_CHECKS)
	$(MAKE) --no-print-directory check-macro-duty $(METAL1_CHECK_FILES)

metal1-report-enable-paths:
	$(MAKE) --no-print-directory report-enable-paths $(METAL1_CHECK_FILES)

metal1-report-hold-buffers:
	$(MAKE) --no-print-directory report-hold-buffers $(METAL1_CHECK_FILES)

# the reset check on the changed RTL
metal1-check-reset:
	mkdir -p $(METAL1_CHECKS) && rm -f $(METAL1_CHECKS)/reset.txt
	@test -f $(METAL1_DESIGN) || { echo "FAIL  reset: $(METAL1_DESIGN) is missing" | tee $(METAL1_CHECKS)/reset.txt; exit 1; }
	$(call reset_run,rtl,$(METAL1_CHECKS)/reset.txt,$(METAL1_CHECKS)/reset,$(METAL1_DESIGN))

# supply wiring against release 1.2's GDS, which must be the one recorded at the release
# $(call supply_layers,revision,taped-out DEF,taped-out GDS,changed GDS,report)
define supply_layers
	mkdir -p $(dir $(5)) && rm -f $(5)
	@test -f $(3) -a -f $(4) || { echo "FAIL  inputs: $(3) or $(4) is missing" | tee $(5); exit 1; }
	$(call release_1_2,$(2),$(3),$(1))
	$(ECO_PYTHON) scripts/compare_base_layers.py --supply-only --taped-out $(3) --changed $(4) $(ECO_LAYERS) \
	  > $(5); status=$$?; cat $(5); exit $$status
endef

metal1-check-base-layers:
	$(call supply_layers,base,$(RESULTS)/6_final.def,$(RESULTS)/6_final.gds,$(METAL1_RESULTS)/6_final.gds,$(METAL1_CHECKS)/base_layers.txt)

# range metal revision
range-metal1-check-scan:
	rm -f $(RANGE_METAL1_CHECKS)/scan.txt
	$(MAKE) --no-print-directory check-scan $(RANGE_METAL1_CHECK_FILES)

range-metal1-check-spares:
	rm -f $(RANGE_METAL1_CHECKS)/spares.txt
	$(MAKE) --no-print-directory check-spares $(RANGE_METAL1_CHECK_FILES)

range-metal1-check-macro-duty:
	mkdir -p $(RANGE_METAL1_CHECKS)
	$(MAKE) --no-print-directory check-macro-duty $(RANGE_METAL1_CHECK_FILES)

range-metal1-report-enable-paths:
	$(MAKE) --no-print-directory report-enable-paths $(RANGE_METAL1_CHECK_FILES)

range-metal1-report-hold-buffers:
	$(MAKE) --no-print-directory report-hold-buffers $(RANGE_METAL1_CHECK_FILES)

range-metal1-check-cells:
	rm -f $(RANGE_METAL1_CHECKS)/cells.txt
	$(MAKE) --no-print-directory $(RANGE_METAL1_CHECKS)/pfu_final.v $(RANGE_METAL1_CHECK_FILES)
	python3 scripts/cell_checks.py --netlist $(RANGE_METAL1_CHECKS)/pfu_final.v --def $(RANGE_RESULTS)/2_floorplan.def \
	  --lef $(CHECK_LEFS) --utilization 54 --spares-def $(RANGE_METAL1_FINAL_DEF) --spare-prefix $(SPARE_PREFIX) \
	  > $(RANGE_METAL1_CHECKS)/cells.txt; status=$$?; cat $(RANGE_METAL1_CHECKS)/cells.txt; exit $$status

# the range metal's mean arrival at the port registers against the base metal's tables,
# which are written first
range-metal1-check-clocks:
	rm -f $(RANGE_METAL1_CHECKS)/clocks.txt
	-$(MAKE) --no-print-directory check-clocks $(METAL1_CHECK_FILES)
	$(MAKE) --no-print-directory check-clocks $(RANGE_METAL1_CHECK_FILES) \
	  CLOCK_OTHER="--other $(foreach corner,$(CORNER_NAMES),$(METAL1_CHECKS)/clocks/$(corner).tsv)"

# macros and spares: every one where the base metal has it
range-metal1-check-macros:
	mkdir -p $(RANGE_METAL1_CHECKS)
	python3 scripts/compare_macros.py --base $(METAL1_FINAL_DEF) --def $(RANGE_METAL1_FINAL_DEF) --macros $(MACROS) \
	  --spare-prefix $(SPARE_PREFIX) > $(RANGE_METAL1_CHECKS)/macros.txt; status=$$?; cat $(RANGE_METAL1_CHECKS)/macros.txt; exit $$status

range-metal1-check-base-layers:
	$(call supply_layers,range,$(RANGE_RESULTS)/6_final.def,$(RANGE_RESULTS)/6_final.gds,$(RANGE_METAL1_RESULTS)/6_final.gds,$(RANGE_METAL1_CHECKS)/base_layers.txt)

# failing cases: a listed spare pin moved to the net of another listed pin
# $(call spare_pin_moved,def,list,folder,instance,pin,net)
define spare_pin_moved
	mkdir -p $(3)/bad
	python3 tests/cases/spare_pin_moved.py --def $(1) --pin $(4) $(5) --to $(6) --write $(3)/bad/spare_pin_moved.def
	! python3 scripts/check_spares.py --def $(3)/bad/spare_pin_moved.def --lef $(CHECK_LEFS) --config flow/config.mk \
	  --list $(2) > $(3)/bad/spare_pin_moved.txt
	grep -q 'FAIL  spare list .*$(4) $(5) on $(6), ' $(3)/bad/spare_pin_moved.txt
	test $$(grep -c '^FAIL' $(3)/bad/spare_pin_moved.txt) -eq 1
endef

metal1-check-spares-bad:
	$(call spare_pin_moved,$(METAL1_FINAL_DEF),eco/metal1_base.list,$(METAL1_CHECKS),$(SPARE_PREFIX)g11_AO22x1_0,A1,_14761_)

range-metal1-check-spares-bad:
	$(call spare_pin_moved,$(RANGE_METAL1_FINAL_DEF),eco/metal1_range.list,$(RANGE_METAL1_CHECKS),$(SPARE_PREFIX)g11_AO22x1_0,A1,_14333_)

# the spares off the list still fail on the old faults
metal1-check-spares-ties-bad:
	$(MAKE) --no-print-directory check-spares-bad $(METAL1_CHECK_FILES)

# the scan input of the listed spare flop moved to the inverted net, traced and shifted
# $(call scan_spare_moved,check files,folder)
define scan_spare_moved
	$(MAKE) --no-print-directory $(2)/pfu_final.v $(2)/cells/cells.v $(2)/cells/$(MACRO_GATE_CELL).v $(1)
	mkdir -p $(2)/bad
	python3 tests/cases/spare_pin_moved.py --netlist $(2)/pfu_final.v --pin $(SPARE_PREFIX)g11_SDFHx1_0 SI \
	  --to eco_metal1_resident_off_n --write $(2)/bad/pfu_spare_moved.v
	! $(MAKE) --no-print-directory scan-spare-moved $(1) > $(2)/bad/scan_spare_moved.log 2>&1
	grep -q 'FAIL  spare flop $(SPARE_PREFIX)g11_SDFHx1_0: SI on eco_metal1_resident_off_n, eco_metal1_resident_off listed' \
	  $(2)/bad/scan_spare_moved.txt
	! grep -q -E 'bits wrong|scan links' $(2)/bad/scan_spare_moved.txt
endef

metal1-check-scan-bad:
	$(call scan_spare_moved,$(METAL1_CHECK_FILES),$(METAL1_CHECKS))

range-metal1-check-scan-bad:
	$(call scan_spare_moved,$(RANGE_METAL1_CHECK_FILES),$(RANGE_METAL1_CHECKS))

scan-spare-moved:
	$(call scan_shift,$(CHECKS)/bad/pfu_spare_moved.v,$(CHECKS)/bad/scan_spare_moved,$(CHECKS)/bad/scan_spare_moved.txt)

metal1-check-scan-cut-bad:
	$(MAKE) --no-print-directory check-scan-bad $(METAL1_CHECK_FILES)

metal1-check-clocks-bad:
	$(MAKE) --no-print-directory check-clocks-bad $(METAL1_CHECK_FILES)

metal1-check-clocks-other-bad:
	$(MAKE) --no-print-directory check-clocks-other-bad $(METAL1_CHECK_FILES)

metal1-check-macro-duty-bad:
	$(MAKE) --no-print-directory check-macro-duty-bad $(METAL1_CHECK_FILES)

# no sign-off extraction: the clock check must fail, not extract in the session
# $(call clocks_missing,check files,folder)
define clocks_missing
	rm -rf $(2)/bad/clocks_missing && mkdir -p $(2)/bad/clocks_missing
	! $(MAKE) --no-print-directory check-clocks $(1) CHECKS=$(2)/bad/clocks_missing \
	  SIGNOFF_PARASITICS=$(2)/bad/clocks_missing/no_signoff > $(2)/bad/clocks_missing.log 2>&1
	grep -q 'no sign-off parasitics at SS newer than' $(2)/bad/clocks_missing/clocks/SS.log
	test ! -e $(2)/bad/clocks_missing/clocks.txt
endef

metal1-check-clocks-missing-bad:
	$(call clocks_missing,$(METAL1_CHECK_FILES),$(METAL1_CHECKS))

range-metal1-check-clocks-missing-bad:
	$(call clocks_missing,$(RANGE_METAL1_CHECK_FILES),$(RANGE_METAL1_CHECKS))

# copies of release 1.2's GDS: a metal-only change passes, and a cut M2 rail, a shortened
# M5 strap and a removed V3 supply via fail
metal1-check-base-layers-bad:
	$(MAKE) --no-print-directory supply-layers-cases ECO_BASE_GDS=$(RESULTS)/6_final.gds ECO_BAD=$(METAL1_CHECKS)/bad/gds

range-metal1-check-base-layers-bad:
	$(MAKE) --no-print-directory supply-layers-cases ECO_BASE_GDS=$(RANGE_RESULTS)/6_final.gds ECO_BAD=$(RANGE_METAL1_CHECKS)/bad/gds

supply-layers-cases: ECO_COMPARE = --supply-only
supply-layers-cases:
	@test -f $(ECO_BASE_GDS) || { echo "$(ECO_BASE_GDS) is missing"; exit 1; }
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	$(ECO_PYTHON) tests/cases/eco_gds_cases.py --gds $(ECO_BASE_GDS) --out $(ECO_BAD) \
	  --cases metal_only m2_rail_cut strap_shortened supply_via_removed v1_pad_off_m1
	@failed=0; \
	$(call base_layers_case,metal_only,,) || failed=1; \
	$(call base_layers_case,m2_rail_cut,M2 rails,$$(sed -n 's/^seen as: //p' $(ECO_BAD)/m2_rail_cut.txt)) || failed=1; \
	$(call base_layers_case,strap_shortened,rails and straps,M5:) || failed=1; \
	$(call base_layers_case,supply_via_removed,supply vias,$$(sed -n 's/^seen as: //p' $(ECO_BAD)/supply_via_removed.txt)) || failed=1; \
	$(call base_layers_case,v1_pad_off_m1,layers kept under the pads of changed vias,M1 19/0: changed under) || failed=1; \
	test $$failed -eq 0
